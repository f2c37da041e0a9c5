# ============================================================================
# clock_taps.tcl  Clock taps in the side channels, before the clock tree
# ============================================================================
#
# No signal crosses the macro stack upright: a macro blocks Metal1 to Metal4,
# and Metal5 runs across. Every clock pin south of the stack's top edge (the
# two pin channels, the strip under the stack, the gap between the pairs and
# the side channels) is therefore reached down a side channel. The tree
# builder sees no macro, so left to itself it puts branch points over the
# stack, and moving them afterwards unbalances the tree.
#
# Before the tree is built, each clock net (the clock port's and each clock
# gate's) keeps its sinks north of the stack, and hands its sinks south of
# the stack's top edge to one trunk buffer at the top of each side channel.
# The trunk drives one tap buffer per region in its side channel, at the
# height of that region, and each tap drives the region's sinks on its half
# of the partition. The tree builder then builds a tree under each of these
# nets, whose branch points lie among their sinks (north of the stack, down
# one side channel, or along one pin channel), and balances the latency of
# the trees against each other.

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

# The flow sources this file inside a procedure, so the variables that the
# procedures below read are global.
global block buffer count stack_left stack_right stack_middle regions

set block  [ord::get_db_block]
set memory RM_IHPSG13_1P_512x64_c2_bm_bist
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
if {$buffer eq "NULL"} {
  error "clock_taps: no sg13g2_buf_16"
}

# Stack geometry, in database units
set boxes {}
foreach name {u_even_low u_odd_low u_even_high u_odd_high} {
  dict set boxes $name [[find_macro $memory "*$name*"] getBBox]
}
set ceiling      [[dict get $boxes u_odd_high] yMax]
set stack_left   [[dict get $boxes u_odd_high] xMin]
set stack_right  [[dict get $boxes u_odd_high] xMax]
set stack_middle [expr {($stack_left + $stack_right) / 2}]
lassign [core_box] core_left core_bottom core_right core_top
set core_left   [dbu $core_left]
set core_bottom [dbu $core_bottom]
set core_right  [dbu $core_right]

# Regions south of the ceiling: name, lower and upper edge
set regions [list \
  [list south     $core_bottom [[dict get $boxes u_even_low] yMin]] \
  [list chan_low  [[dict get $boxes u_even_low] yMax] [[dict get $boxes u_odd_low] yMin]] \
  [list gap       [[dict get $boxes u_odd_low] yMax] [[dict get $boxes u_even_high] yMin]] \
  [list chan_high [[dict get $boxes u_even_high] yMax] [[dict get $boxes u_odd_high] yMin]]]

set side_x(west) [expr {($core_left + $stack_left) / 2}]
set side_x(east) [expr {($stack_right + $core_right) / 2}]

# Region of a sink south of the ceiling, as {side region}
proc sink_region {x y} {
  global stack_left stack_right stack_middle regions
  if {$x < $stack_left} {
    return {west side}
  }
  if {$x > $stack_right} {
    return {east side}
  }
  set side [expr {$x < $stack_middle ? "west" : "east"}]
  foreach region $regions {
    lassign $region name bottom top
    if {$y <= $top} {
      return [list $side $name]
    }
  }
  return [list $side chan_high]
}

# Height of a tap: the middle of its region, or of its sinks in a side channel
proc tap_height {region sinks} {
  global regions
  foreach entry $regions {
    lassign $entry name bottom top
    if {$name eq $region} {
      return [expr {($bottom + $top) / 2}]
    }
  }
  set sum 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] ok x y
    incr sum $y
  }
  return [expr {$sum / [llength $sinks]}]
}

set count 0
proc add_buffer {input_net x y} {
  global block buffer count
  set name "clktap_$count"
  incr count
  set inst [odb::dbInst_create $block $buffer $name]
  set net  [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Clock nets: the clock port's and each clock gate's output
set nets [list [[$block findBTerm clk_core] getNet]]
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
    lappend nets [[$inst findITerm GCLK] getNet]
  }
}

set moved 0
foreach net $nets {
  array unset groups
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    lassign [$sink getAvgXY] ok x y
    if {$y < $ceiling} {
      lappend groups([sink_region $x $y]) $sink
    }
  }
  if {![array size groups]} {
    continue
  }
  foreach side {west east} {
    set keys [lsort [array names groups "$side *"]]
    if {![llength $keys]} {
      continue
    }
    set trunk [add_buffer $net $side_x($side) [expr {$ceiling - [dbu 12]}]]
    foreach key $keys {
      set sinks $groups($key)
      set tap [add_buffer $trunk $side_x($side) [tap_height [lindex $key 1] $sinks]]
      foreach sink $sinks {
        $sink disconnect
        $sink connect $tap
        incr moved
      }
    }
  }
}
puts "clock_taps: $count trunk and tap buffers, $moved clock pins moved onto taps"

# Legalize the new buffers
detailed_placement
