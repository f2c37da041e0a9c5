# ============================================================================
# clock.tcl  Constraints and timing repair on the built clock tree
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

# ----------------------------------------------------------------------------
# Clock branches into the pin channels
# ----------------------------------------------------------------------------
# The tree builder sees no macro: it puts each clock gate at the middle of
# its sinks, which for a half's sample registers in a pin channel and its
# weight registers in the north lies over the upper macros, and legalization
# leaves branch buffers north of the stack feeding the channel straight
# through a macro. Each branch whose sinks all sit in one pin channel is
# therefore fed from its first buffer, moved into the side channel beside
# that pin channel, and its lower buffers are moved among their loads.
# Buffers with sinks on both sides of the stack go to its north edge.

set block [ord::get_db_block]
set memory_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::core_left  [dbu [lindex [core_box] 0]]
set ::core_right [dbu [lindex [core_box] 2]]
set margin [dbu 1]
set ::channels {}
foreach {lower upper} {u_even_low u_odd_low u_even_high u_odd_high} {
  set below [[find_macro $memory_master "*$lower*"] getBBox]
  set above [[find_macro $memory_master "*$upper*"] getBBox]
  lappend ::channels [list $::core_left [expr {[$below yMax] - $margin}] \
                         $::core_right [expr {[$above yMin] + $margin}]]
}
set stack_top [[find_macro $memory_master "*u_odd_high*"] getBBox]
set ::stack_ceiling [$stack_top yMax]
set ::stack_left   [$stack_top xMin]
set ::stack_right  [$stack_top xMax]
set ::stack_middle [expr {($::stack_left + $::stack_right) / 2}]
set north_edge   [expr {[$stack_top yMax] + [dbu 8]}]

proc clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# Pin channel of a point, north of the stack, or elsewhere
proc region {x y} {
  foreach channel $::channels {
    lassign $channel left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return $channel
    }
  }
  if {$y > $::stack_ceiling} {
    return north
  }
  return outside
}

# Regions of every sink below a clock cell
proc sink_regions {inst} {
  if {[info exists ::regions($inst)]} {
    return $::regions($inst)
  }
  set found {}
  set net [clock_output $inst]
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[clock_cell $cell]} {
        set found [concat $found [sink_regions $cell]]
      } else {
        lassign [$load getAvgXY] ok x y
        lappend found [region $x $y]
      }
    }
  }
  set ::regions($inst) [lsort -unique $found]
  return $::regions($inst)
}

# Middle of the loads that sit in one region
proc load_centre {inst home} {
  set count 0
  set x 0
  set y 0
  foreach load [[clock_output $inst] getITerms] {
    lassign [$load getAvgXY] ok load_x load_y
    if {[$load isInputSignal] && [region $load_x $load_y] eq $home} {
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
  }
  if {!$count} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc driver_cell {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
    }
  }
  return "NULL"
}

# Clock cells, from the clock port down
set tree {}
set front [list [[$block findBTerm clk_core] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [clock_cell $cell] && ![info exists seen($cell)]} {
        set seen($cell) 1
        lappend tree $cell
        if {[clock_output $cell] ne "NULL"} {
          lappend next [clock_output $cell]
        }
      }
    }
  }
  set front $next
}

# Side channel beside the stack, on the side of a point
proc side_channel {x} {
  if {$x < $::stack_middle} {
    return [expr {($::core_left + $::stack_left) / 2}]
  }
  return [expr {($::stack_right + $::core_right) / 2}]
}

set fed 0
set lowered 0
set raised 0
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $tree {
    set regions [sink_regions $inst]
    set box [$inst getBBox]
    set channel_sinks [lsearch -all -inline -not -regexp $regions {^(north|outside)$}]
    if {![llength $channel_sinks]} {
      continue
    }
    lassign [load_centre $inst [lindex $channel_sinks 0]] x y

    # Sinks on both sides of the stack
    if {[lsearch $regions north] >= 0} {
      set direct 0
      foreach load [[clock_output $inst] getITerms] {
        lassign [$load getAvgXY] ok load_x load_y
        if {[$load isInputSignal] && [lsearch $channel_sinks [region $load_x $load_y]] >= 0} {
          set direct 1
        }
      }
      if {$direct} {
        set target [list [side_channel $x] $north_edge]
      } elseif {[$box yMin] < [$stack_top yMax]} {
        set target [list [$box xMin] $north_edge]
      } else {
        continue
      }
      if {$target ne [list [$box xMin] [$box yMin]]} {
        $inst setLocation {*}$target
        incr raised
      }
      continue
    }

    # Sinks south of the stack top only
    set driver [driver_cell $inst]
    if {[llength $regions] == 1 && $driver ne "NULL" && [lsearch [sink_regions $driver] north] < 0} {
      if {[region [$box xMin] [$box yMin]] ne [lindex $regions 0]} {
        $inst setLocation $x $y
        incr lowered
      }
      continue
    }
    if {[llength $regions] == 1} {
      lassign [lindex $regions 0] left bottom right top
      set y [expr {($bottom + $top) / 2}]
    }
    set target [list [side_channel $x] $y]
    if {$target ne [list [$box xMin] [$box yMin]]} {
      $inst setLocation {*}$target
      incr fed
    }
  }
}

# The tree's dummy loads stay beside the buffer that drives them.
set dummies 0
foreach inst $tree {
  if {[clock_output $inst] eq "NULL"} {
    continue
  }
  foreach load [[clock_output $inst] getITerms] {
    set cell [$load getInst]
    if {[$load isInputSignal] && [clock_cell $cell] && ![llength [sink_regions $cell]]} {
      set box [$inst getBBox]
      $cell setLocation [$box xMax] [$box yMin]
      incr dummies
    }
  }
}
puts "clock: $fed channel branches fed from a side channel, $lowered buffers moved to their loads,\
  $raised moved to the north edge of the stack, $dummies dummy loads"

# Legalize the moved clock cells before timing is read from them
detailed_placement

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before repair. Reading them defines the clock
# afresh, which makes it ideal until it is propagated again.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/das_group/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
