# ============================================================================
# eco.tcl  Timing and electrical repair on a routed block
# ============================================================================

# Detailed routing detours some nets, and sign-off extracts at the maximum RC,
# so a block that met its limits at global routing can miss them once
# extracted. This round times the routed database with parasitics extracted
# as sign-off extracts them, repairs it, and reroutes only the touched nets.

# A level with edits of its own (ECO_PRE_REPAIR_TCL, the top's clock trim)
# makes them in a phase of its own, between the extraction and the repair,
# and the repair starts from the edited database.
set edits [expr {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""}]
if {$::env(ECO_PHASE) in {reextract repair} && $edits} {
  read_db $::env(ECO_OUTPUT_DIR)/edited.odb
} else {
  read_db $::env(ECO_INPUT)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

define_corners slow fast
foreach library $::env(ECO_LIBERTY_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_LIBERTY_FAST) {
  read_liberty -corner fast $library
}
source [file join [file dirname [info script]] layer_rc.tcl]
set_dont_use $::env(ECO_DONT_USE)
foreach script $::env(ECO_ROUTING_TCL) {
  source $script
}

# Via resistance
# The layer RC above also writes its via estimates, a tenth of the tech LEF's
# values, into the database, and extraction takes each via from there. Each
# cut layer gets the tech LEF's resistance back, as in sign-off.
set lef [open $::env(ECO_TECH_LEF)]
set layer ""
foreach line [split [read $lef] \n] {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)} $line - name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line - ohms]
            && $layer ne "NULL" && [$layer getType] eq "CUT"} {
    $layer setResistance $ohms
  }
}
close $lef

# Extracted parasitics
# Sign-off extracts once with the kit's rules and scales every capacitance by
# corner: maximum RC at the slow corner, minimum at the fast one. Each
# adjust_rc scales the values as extracted, not the last ones. The
# extraction drops the router's patches from the database in memory, so it
# runs in a session of its own before the repair, and after the repaired
# database is written.
set cap_scale {slow 1.12 fast 0.88}

proc write_parasitics {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  foreach {corner scale} $::cap_scale {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(ECO_OUTPUT_DIR)/${label}_$corner.spef
  }
}

# A load that the constraints set is timed wrongly until the parasitics are
# read again, so they are read after the constraints.
proc read_parasitics {label} {
  foreach {corner scale} $::cap_scale {
    read_spef -corner $corner $::env(ECO_OUTPUT_DIR)/${label}_$corner.spef
  }
}

if {$::env(ECO_PHASE) in {extract reextract}} {
  write_parasitics before
  exit
}

# Flow 1.1 (TOP_FLOW=1.1) changes two steps below; 1.0 keeps release 1.0's.
set flow_1_1 [expr {[info exists ::env(TOP_FLOW)] && $::env(TOP_FLOW) eq "1.1"}]

# Parasitics before the constraints
# The port delays count from the register that the SDC finds nearest the mean
# clock arrival as it is read. Read without wires, it took one that lay
# 0.130 ns after the mean once extracted (slow corner), so every clk_core port
# path was off by that much against sign-off, which reads its SPEF first.
if {$flow_1_1} {
  read_parasitics before
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Signal nets, and a net's pins by instance and pin name
proc signal_nets {} {
  lmap net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

proc net_pins {net} {
  lsort [lmap pin [$net getITerms] {
    string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
  }]
}

proc net_snapshot {} {
  set connections [dict create]
  foreach net [signal_nets] {
    dict set connections [$net getName] [net_pins $net]
  }
  return $connections
}

# Cells as they stand: master, location and orientation by name
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Legalization
# Only new and resized cells move, so that the rest keep their wires.
proc legalize {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Detailed route
# The router can stop with DRT-1231 on a pin with no access point, on a net
# that the repair did not touch. That net loses its wires too, and the
# router runs again.
set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_OUTPUT_DIR)/eco_route_drc.rpt]

proc route {} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable log [list detailed_route {*}$::route_args]} message]} {
      set ::route_violations [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt > 3 || ![llength $pins]} {
      error $message
    }
    foreach {- name} $pins {
      set split [string last / $name]
      set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
      set term [string range $name [expr {$split + 1}] end]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $term] getNet]
      } else {
        set net [[$::block findBTerm $term] getNet]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: net [$net getName] rerouted after DRT-1231 at $name"
    }
  }
}

# Level's own edits
# The edit phase times the routed database with its extraction, sources
# ECO_PRE_REPAIR_TCL, legalizes the cells that it added or resized, takes
# the wires off every net whose pins or cells changed and routes them again,
# globally and in detail. The reextract phase extracts the edited database
# in a session of its own, and the repair phase starts from it. Two other
# ways stopped the repair: edits in the repair session itself (EST-0104,
# inconsistent parasitics state), and a repair started from a database with
# nets that had no wires (RSZ-0074, a global route tree that missed pins of
# an untouched net).
if {$::env(ECO_PHASE) eq "edit"} {
  remove_fillers
  set cells [cell_snapshot]
  set connections [net_snapshot]
  source $::env(ECO_PRE_REPAIR_TCL)
  legalize $cells
  set now [cell_snapshot]
  set changed [dict create]
  dict for {name cell} $now {
    if {![dict exists $cells $name] || [dict get $cells $name] ne $cell} {
      dict set changed $name 1
    }
  }
  set rerouted 0
  foreach net [signal_nets] {
    set name [$net getName]
    set pins [net_pins $net]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $changed [file dirname $pin]]} {
        set touched 1
      }
    }
    if {$touched} {
      incr rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: edits changed [dict size $changed] cells, $rerouted nets routed again"
  global_route -congestion_iterations 30 -congestion_report_file $::env(ECO_OUTPUT_DIR)/edit_congestion.rpt
  set route_violations unknown
  route
  puts "eco: edits routed, route violations $route_violations"
  write_db $::env(ECO_OUTPUT_DIR)/edited.odb
  exit
}

# Estimates for new and changed nets
# The resizer estimates each net that it changes from its global route, with
# the kit's layer capacitance scaled by corner as the extraction is. A layer
# whose values layer_rc.tcl has set per corner (Metal5 in flow 1.1) holds
# corner values already and is not scaled again.
set layer_cap [dict create]
foreach {corner scale} $cap_scale {
  set scene [sta::find_scene $corner]
  for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    dict set layer_cap $corner $level [est::layer_capacitance [$tech findRoutingLayer $level] $scene]
  }
}

proc scale_estimates {factor} {
  foreach {corner scale} $::cap_scale {
    set scene [sta::find_scene $corner]
    dict for {level cap} [dict get $::layer_cap $corner] {
      set layer [$::tech findRoutingLayer $level]
      set layer_scale [expr {[$layer getName] in $::layer_rc_corner_layers ? 1.0 : $scale}]
      est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
        [expr {$cap * $layer_scale * $factor}]
    }
  }
}
scale_estimates 1.0
foreach corner {slow fast} {
  set metal5 [$tech findLayer Metal5]
  puts [format "eco: %s estimates Metal5 %.4g pF/um" $corner \
    [est::layer_capacitance $metal5 [sta::find_scene $corner]]]
}

proc report_round {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %-6s %-4s setup WNS %7.3f ns TNS %8.3f ns, hold WNS %7.3f ns TNS %8.3f ns" \
      $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts [format "eco: %-6s slew %d, capacitance %d, fanout %d violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts -nonewline $report
}

# Global routes
# The database keeps no routes that the resizer can build trees from, so
# every net is routed globally again before the incremental router starts.
remove_fillers
global_route -congestion_iterations 30
global_route -start_incremental
estimate_parasitics -global_routing
set estimated [dict create]
foreach net [get_nets -hierarchical *] {
  dict set estimated [get_full_name $net] [$net wire_capacitance [sta::find_scene slow] max]
}
read_parasitics before
report_round before

# Cells and connections as routed

set cells [cell_snapshot]
set connections [net_snapshot]

# Extracted parasitics back
# The resizer estimates a resized cell's nets again from their global routes,
# which leave out much of the coupling that the extraction found. Setup repair
# then trusted a path that was 0.3 ns slower once extracted, so after each
# repair every net with its pins as routed gets its extracted parasitics back.
proc restore_parasitics {} {
  # Nets whose pins changed no longer match the file and are estimated again
  # below, so the warnings about their pins are left out.
  suppress_message STA 1651
  read_parasitics before
  unsuppress_message STA 1651
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]} {
      est::estimate_parasitic_net [sta::find_net $name]
    }
  }
}

# Repair
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# Second pass over the limits
# Estimates miss the coupling of long wires in the crowded channels, so a net
# that the extraction shows over its limit can look clean to the resizer. The
# nets still over a limit are repaired again with the estimates raised by the
# largest ratio of extracted to estimated wire capacitance among them.
restore_parasitics
tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
set over [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report]
set factor 1.0
foreach {- name} $over {
  set pin [sta::find_pin $name]
  if {[$pin is_top_level_port]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $estimated $net_name] && [dict get $estimated $net_name] > 0} {
    set ratio [expr {[$net wire_capacitance [sta::find_scene slow] max] / [dict get $estimated $net_name]}]
    set factor [expr {max($factor, $ratio)}]
  }
}
puts [format "eco: %d pins over a limit after repair, estimates raised %.2f times" \
  [expr {[llength $over] / 2}] $factor]
if {[llength $over]} {
  scale_estimates $factor
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  scale_estimates 1.0
}

# Setup and hold
restore_parasitics
for {set round 1} {$round <= 2} {incr round} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  restore_parasitics
}

# Hold endpoints that the resizer leaves
# The resizer stops on a few scan inputs driven straight from a register on
# another gated clock (RSZ-0064, the top's left-FIFO head words), where it
# finds no buffer position that it accepts. Each endpoint still under the
# floor below at either corner gets a delay cell in front of its own pin,
# placed at its register and legalized with the other new cells, when the
# pin's setup slack leaves room for the cell's slow-corner delay.
set hold_floor 0.02
set hold_setup_room 1.5
proc hold_delay_cells {} {
  set master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
  if {$master eq "NULL"} {
    error "eco: hold delay cell $::env(ECO_HOLD_CELL) not in the libraries"
  }
  # The endpoints first, then their setup slack and pins: another timing
  # query or a change of the netlist frees the paths found.
  set endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $::hold_floor \
                      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name [expr {[$path_end slack] * 1e9}]
    }
  }
  dict for {name hold} $endpoints {
    set pin [get_pins $name]
    dict set endpoints $name [list $hold [get_property $pin slack_max] [sta::sta_to_db_pin $pin]]
  }
  set inserted 0
  set skipped 0
  dict for {name endpoint} $endpoints {
    lassign $endpoint hold setup iterm
    if {$iterm eq "NULL" || $setup < $::hold_setup_room} {
      puts [format "eco: hold %.3f ns at %s left (setup slack %.3f ns)" $hold $name $setup]
      incr skipped
      continue
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set index $inserted
    while {[$::block findInst eco_hold_dly_$index] ne "NULL"} {
      incr index
    }
    set cell [odb::dbInst_create $::block $master eco_hold_dly_$index]
    set cell_net [odb::dbNet_create $::block eco_hold_net_$index]
    $iterm disconnect
    $iterm connect $cell_net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $cell_net
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts [format "eco: hold %.3f ns at %s, delay cell eco_hold_dly_%d (setup slack %.3f ns)" \
      $hold $name $index $setup]
    incr inserted
  }
  puts "eco: hold delay cells $inserted inserted, $skipped endpoints left"
  return $inserted
}
if {[hold_delay_cells]} {
  restore_parasitics
}
report_round repair

legalize $cells

# Changes
# A net loses its wires when its pins changed or one of its cells is new,
# resized or moved.
set added 0
set resized 0
set moved 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[dict get $cells $name] eq $now} {
    continue
  } elseif {[lindex [dict get $cells $name] 0] ne [lindex $now 0]} {
    incr resized
  } else {
    incr moved
  }
  dict set changed $name 1
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
set rerouted 0
foreach net [signal_nets] {
  set pins [net_pins $net]
  set touched [expr {![dict exists $connections [$net getName]]
                     || [dict get $connections [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed [file dirname $pin]]} {
      set touched 1
    }
  }
  if {$touched} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: cells $added added, $removed removed, $resized resized, $moved moved"
puts "eco: nets $rerouted rerouted"

# Global routes of the rerouted nets
# The incremental router can end with overflow where a plain global route of
# the same nets on the same database has none: on the top of commit 023f034
# it stopped the round (GRT-0116) after 247 nets, while the plain route of
# those nets gave zero overflow. The incremental session is closed without
# its verdict, and the nets without wires are routed again in a plain global
# route, against the wires that stay, with the main route's layer
# adjustments (fastroute.tcl). Overflow there still stops the round.
if {$flow_1_1} {
  global_route -end_incremental -allow_congestion
  global_route -congestion_iterations 30 -congestion_report_file $::env(ECO_OUTPUT_DIR)/eco_congestion.rpt
} else {
  global_route -end_incremental
}

# Detailed route (proc route above)
set route_violations unknown
route

# Antenna repair and fill
# Rerouted long nets can break the antenna rules again. The repair aims below
# the limits (flow/lib/antenna.tcl) and reports whether it found a net to
# repair.
source [file join [file dirname [info script]] antenna.tcl]
antenna::use_margin
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  route
}
puts "eco: route violations $route_violations, antenna nets [check_antennas]"
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)

# Timing as routed
write_parasitics after
read_parasitics after
report_round after
