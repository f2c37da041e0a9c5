# ============================================================================
# clock_offset.tcl  Delay at the spine's root (trial flow 1.1 only)
# ============================================================================
# Sourced by clock.tcl when TOP_FLOW is 1.1. Release 1.0 (commit af47011)
# was built without it.

# ----------------------------------------------------------------------------
# Spine root delay
# ----------------------------------------------------------------------------
# The tree builder balances the top's registers against each partition pin
# plus the insertion delay of the view, which it takes as the mean of the rise
# and fall delay to the partition's latest register. The partitions' registers
# arrive earlier on average, so buffers are added in front of the spine's root
# until the partition registers' mean arrival meets the top registers' at both
# corners.
#
# The partition registers' mean insertion delay at each corner comes from the
# partition's clock report (scripts/clock_report.sh on its final database with
# the ECO round's extraction, written by the partition's build beside its
# views; GROUP_CLOCK_REPORT names it). That report leaves out the partition
# SDC's driving cell at the clock port, as the views do, since here the
# spine's buffer beside the pin drives it: with the SDC's sg13g2_buf_2 the
# mean lay 0.38 ns later at the slow corner (2.618 ns against 2.245 ns). The mean of the registers is the
# reference of the port budgets (doc/spec.rst, section Clock trees).

global inside top_pins group_pins
proc partition_means {report} {
  if {![file readable $report]} {
    error "clock: no partition clock report '$report'"
  }
  set file [open $report]
  set means {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(slow|fast)\s+clk_core\s+registers\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
           -> corner pins low mean high]} {
      dict set means $corner $mean
    }
  }
  close $file
  foreach corner {slow fast} {
    if {![dict exists $means $corner] || ![string is double -strict [dict get $means $corner]]} {
      error "clock: no $corner register row in $report"
    }
  }
  return $means
}
set means [partition_means $::env(GROUP_CLOCK_REPORT)]
foreach corner {slow fast} {
  set inside($corner) [dict get $means $corner]
}
puts [format "clock: partition registers' mean insertion %.3f ns slow, %.3f ns fast (%s)" \
  $inside(slow) $inside(fast) $::env(GROUP_CLOCK_REPORT)]

# Rising arrival midway between early and late at the slow and the fast
# corner, in ns. The iterator gives one path per corner, and the slow
# corner's is the later one.
proc corner_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  foreach min_max {max min} {
    set times {}
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      lappend times [[$iterator next] arrival]
    }
    $iterator finish
    set arrivals($min_max) $times
  }
  set slow [expr {([tcl::mathfunc::max {*}$arrivals(max)] + [tcl::mathfunc::max {*}$arrivals(min)]) / 2e-9}]
  set fast [expr {([tcl::mathfunc::min {*}$arrivals(max)] + [tcl::mathfunc::min {*}$arrivals(min)]) / 2e-9}]
  return [list $slow $fast]
}

set top_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] == 1 && [get_name [lindex $pin_clocks 0]] eq "clk_core"
      && [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend top_pins $pin
  }
}
set group_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "das_group"} {
    lappend group_pins [get_pins [$inst getName]/clk_core]
  }
}

# Partition registers' mean less the top registers' mean, slow and fast
proc partition_offset {} {
  global top_pins group_pins inside
  estimate_parasitics -placement
  worst_slack -max
  foreach name {top group} {
    set sum(slow) 0.0
    set sum(fast) 0.0
    foreach pin [set ${name}_pins] {
      lassign [corner_arrivals $pin] slow fast
      set sum(slow) [expr {$sum(slow) + $slow}]
      set sum(fast) [expr {$sum(fast) + $fast}]
    }
    foreach corner {slow fast} {
      set mean($name,$corner) [expr {$sum($corner) / [llength [set ${name}_pins]]}]
    }
  }
  return [list [expr {$mean(group,slow) + $inside(slow) - $mean(top,slow)}] \
               [expr {$mean(group,fast) + $inside(fast) - $mean(top,fast)}]]
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

set spine_root [$block findInst clktap_0]
set root_pin [$spine_root findITerm A]
set spine_net [$root_pin getNet]
lassign [$spine_root getLocation] root_x root_y
set offsets [partition_offset]
puts [format "clock: partition offset %+.3f ns slow, %+.3f ns fast before the spine root delay" {*}$offsets]

# Whole buffers while they bring both corners closer to the top's mean
set delays {}
set master [[ord::get_db] findMaster sg13g2_buf_16]
while {[lindex $offsets 0] < 0} {
  set name "clkdelay_[llength $delays]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  $root_pin disconnect
  [$buffer findITerm A] connect $spine_net
  [$buffer findITerm X] connect $net
  $root_pin connect $net
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  set trial [partition_offset]
  if {[worst_offset $trial] >= [worst_offset $offsets]} {
    $root_pin disconnect
    $root_pin connect $spine_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    break
  }
  lappend delays $buffer
  set spine_net $net
  set offsets $trial
}

# The last buffer's size trims the remainder.
if {[llength $delays]} {
  set last [lindex $delays end]
  set best [[$last getMaster] getName]
  foreach size {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
    $last swapMaster [[ord::get_db] findMaster $size]
    set trial [partition_offset]
    if {[worst_offset $trial] < [worst_offset $offsets]} {
      set best $size
      set offsets $trial
    }
  }
  $last swapMaster [[ord::get_db] findMaster $best]
}
puts [format "clock: %d spine root buffers (%s), partition offset %+.3f ns slow, %+.3f ns fast" \
  [llength $delays] [lmap buffer $delays {[$buffer getMaster] getName}] {*}$offsets]

