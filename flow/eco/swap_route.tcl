# ============================================================================
# swap_route.tcl  Banned cells swapped and rerouted on a routed block
# ============================================================================

# The swap runs before any Liberty is read, because swapMaster calls the
# timer, which crashes on a master that the updated Liberty no longer models.
source [file join [file dirname [info script]] swap_banned.tcl]
read_db $::env(SWAP_INPUT)
set block [ord::get_db_block]

set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [[$inst getMaster] getName]
}

# Swap
set result [swap_banned_cells]
set swapped_nets [dict get $result nets]
set counts [dict get $result counts]

foreach library $::env(SWAP_LIBERTY) {
  read_liberty $library
}
foreach script $::env(SWAP_ROUTING_TCL) {
  source $script
}

# Legalization
# The drive-2 masters are wider than the ones they replace. New and swapped
# cells move to free sites, and every other cell is locked so that it keeps
# its wires.
remove_fillers
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [dict get $frozen $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Global routes
# A swapped driver no longer meets its old wire, so every net of a new or
# swapped cell loses its wires and is laid again. The global router keeps
# the guides of a net that has wires, and routes only the others, so these
# nets lose their guides and tracks as well. Their guides must reach the
# pins as the detailed router's pin access places them, since the repair
# round builds its trees from them: with the swapped masters' access points
# left from the frozen masters, 349 pins lay outside their guides (EST-0026)
# and repair_design stopped (RSZ-0074). Pin access therefore runs first.
foreach name $swapped_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  $net clearTracks
}
pin_access
global_route -congestion_iterations 30
puts [format "eco: swap %d cells replaced (%s), %d cells new or swapped" \
  [tcl::mathop::+ {*}[dict values $counts]] \
  [join [lmap {cell count} $counts {string cat $cell " " $count}] ", "] $changed]
puts "eco: swap [llength $swapped_nets] nets rerouted"

# Detailed route
# A pin without an access point (DRT-1231) stops the router, as in the
# repair round. Its net loses its wires and the router runs again.
set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(SWAP_OUTPUT_DIR)/swap_route_drc.rpt]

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
      puts "eco: swap net [$net getName] rerouted after DRT-1231 at $name"
    }
  }
}

set route_violations unknown
route

# Antennas, repaired below the limits (flow/lib/antenna.tcl)
source [file join [file dirname [info script]] .. lib antenna.tcl]
antenna::use_margin
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  route
}
puts "eco: swap route violations $route_violations, antenna nets [check_antennas]"
global_connect
write_db $::env(SWAP_OUTPUT)
