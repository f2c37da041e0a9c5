# ============================================================================
# broadcast.tcl  Placement hook of flow 1.1: place.tcl, then advance's loads
# ============================================================================
# Flow 1.1 only (TOP_FLOW=1.1): top.mk names this file as the hook after
# global placement in place of place.tcl, which it runs first unchanged.
#
# place.tcl gives each broadcast net a balanced tree to the four partitions.
# The register of advance also serves loads in the band (the step register,
# a scan input and gates), which stayed on its output net; after later
# repair that net had a fanout of 12 against the kit's limit of 8 in the
# clean-checkout build of commit 023f034. Here the register drives the tree's
# root and one band buffer for each group of at most 8 band loads, placed at
# the group's centre, and the tree and the band buffers are kept from the
# resizer (dont_touch), so that every partition keeps the same three buffers
# and the register's fanout stays fixed.

source $::env(PROJECT_ROOT)/flow/das_top/place.tcl

set block [ord::get_db_block]
set band_master [[ord::get_db] findMaster sg13g2_buf_4]
set band_fanout 8

set root [$block findInst bc_tree_root_advance]
if {$root eq "NULL"} {
  error "broadcast: no tree root for advance"
}

# Timing-driven global placement can keep repair buffers on the net, so the
# register is found upstream through plain buffers, and every such buffer
# below the register is removed before the loads are grouped again.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc plain_buffer {inst} {
  return [expr {$inst ne "" && ![$inst isDoNotTouch]
                && ![string match bc_tree_* [$inst getName]]
                && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

set net [[$root findITerm A] getNet]
set driver [net_driver $net]
while {[plain_buffer $driver]} {
  set net [[$driver findITerm A] getNet]
  set driver [net_driver $net]
}
if {$driver eq "" || ![string match sg13g2_*df* [[$driver getMaster] getName]]} {
  error "broadcast: advance's tree root is driven by [expr {$driver eq "" ? "nothing" : "[$driver getName] ([[$driver getMaster] getName])"}], not by its register"
}
set removed 0
for {set found 1} {$found} {} {
  set found 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [plain_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
}
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $x $y $iterm]
  }
}

# Band loads west to east in groups of at most band_fanout, each behind a
# buffer at the group's centre
set groups [expr {([llength $loads] + $band_fanout - 1) / $band_fanout}]
set buffers {}
if {$groups} {
  set loads [lsort -integer -index 0 $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set part [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    set name "bc_band_advance_[llength $buffers]"
    set buffer [odb::dbInst_create $block $band_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach entry $part {
      set pin [lindex $entry 2]
      $pin disconnect
      $pin connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
}

# The tree and the band buffers stay as built, with their supply pins tied
# first, since a later global_connect leaves dont_touch cells out.
global_connect
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^bc_tree_.*_advance$} [$inst getName]] || [lsearch -exact $buffers $inst] >= 0} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts [format "broadcast: advance register %s drives the tree's root and %d band buffers for %d band loads (%d placement buffers removed); %d cells dont_touch" \
  [$driver getName] [llength $buffers] [llength $loads] $removed $kept]
