# ============================================================================
# eco.tcl  Timing repair on a routed block
# ============================================================================

# Detailed routing detours some nets, so a block that met timing at global
# routing can miss by a few tens of picoseconds once extracted. This round
# reads the routed database, times it with extracted wires, repairs setup and
# hold, and reroutes only the nets whose pins were touched.

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

define_corners slow fast
foreach library $::env(ECO_LIBERTY_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_LIBERTY_FAST) {
  read_liberty -corner fast $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
foreach script $::env(ECO_ROUTING_TCL) {
  source $script
}

# Extracted parasitics
# The extraction runs in a session of its own, because extract_parasitics
# drops the router's patches from the database that it reads. They are read
# again after the constraints, since a load that the constraints set is timed
# wrongly until then.
set spef $::env(ECO_OUTPUT_DIR)/eco_before.spef
if {$::env(ECO_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
  exit
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

proc report_slack {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "eco: %-7s setup slow %.3f ns, hold fast %.3f ns, hold slow %.3f ns" $label \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    [expr {[sta::worst_slack_scene $slow min] * 1e9}]]
}
report_slack before

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair
# The incremental router starts before the first edit.
remove_fillers
global_route -start_incremental
# The resizer's buffering moves build their trees from the global routes, so
# setup is repaired by sizing and pin swaps alone, and hold by delay cells.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental

# Reroute, antenna repair and fill
set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_OUTPUT_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT)
