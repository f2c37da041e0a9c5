# ============================================================================
# clock_trim.tcl  Partition clock spine trimmed on the routed top (trial)
# ============================================================================
# Sourced by flow/lib/eco.tcl (ECO_PRE_REPAIR_TCL) in the trial
# TOP_CLOCK_TRIM=1, in the edit phase of the top's ECO rounds, frozen and kit
# update, with the extraction of the routed database read at both corners and
# the constraints, before the repair. The buffers resized here count as
# resized cells of the repair phase, so their nets are routed again with the
# repair's.
#
# clock_offset.tcl sets the spine's root delay on estimated wires when the
# tree is built. Routed and extracted, the two halves of the spine differ:
# in the release run of commit 7d7b182 the west partition pins arrived
# 0.052 ns before the east ones at the slow corner (budget 0.05 ns for the
# spread of the four pins), the difference building up along wires of equal
# length on the same layer (the two 550 um Metal3 branches behind the root
# took 0.023 and 0.033 ns), and the kit update's wires moved every partition
# +0.037 to +0.055 ns against the top's registers at the fast corner (budget
# 0.05 ns). Neither shows before routing.
#
# Each buffer between the clock port and the partition pins that drives only
# the spine (the root delay buffers, the spine's taps and the tree builder's
# buffers on the spine, such as the one that it puts in front of the root)
# may take another size among sg13g2_buf_2, _4, _8 and _16. One size change
# at a time is kept: the one that lowers the worst of the figures below the
# most, by 1 ps or more, or, leaving the worst as it is, lowers the sum of
# their squares; the search stops when no change does either, or after 24:
#   - the spread of the four pin arrivals at each corner, and
#   - at each corner, each partition's pin arrival plus its registers' mean
#     insertion delay at the pin's slew (the partition's clock report,
#     CLOCK_TRIM_REPORT, see clock_arrivals.tcl) less the top registers'
#     mean arrival.
# A change is refused when a spine input or partition pin would see a slew
# over CLOCK_TRIM_SLEW (ns) or over the worst before the trim, whichever is
# higher. Arrivals are the extraction's; a resized buffer's nets keep their
# extracted wires, and routing them again moves the figures by what the
# sign-off run of the build shows.

source $::env(PROJECT_ROOT)/flow/das_top/clock_arrivals.tcl

set trim_block [ord::get_db_block]
set trim_means [partition_means $::env(CLOCK_TRIM_REPORT)]
set trim_top_pins [top_register_pins]
set trim_group_pins [partition_clock_pins $trim_block]
if {[llength $trim_group_pins] != 4 || [llength $trim_top_pins] == 0} {
  error "clock_trim: [llength $trim_group_pins] partition clock pins and\
         [llength $trim_top_pins] top registers"
}
set trim_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------
# From each partition pin back through buffers to the clock port's net. A
# buffer whose output also reaches anything but the spine, a partition pin or
# an antenna diode is timed but not resized, so that the top's own registers
# keep their arrivals.

proc trim_driver {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

set trim_spine [dict create]
foreach pin $trim_group_pins {
  set inst [$trim_block findInst [get_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm clk_core]
  while {[set driver [trim_driver $iterm]] ne ""} {
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "clock_trim: [$driver getName] ([[$driver getMaster] getName]) on the spine is no buffer"
    }
    dict set trim_spine [$driver getName] $driver
    set iterm [$driver findITerm A]
  }
}
set trim_knobs {}
dict for {name inst} $trim_spine {
  set own 1
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    set load_inst [$load getInst]
    set master [[$load_inst getMaster] getName]
    if {[$load isInputSignal] && ![dict exists $trim_spine [$load_inst getName]]
        && $master ne "das_group" && $master ne "sg13g2_antennanp"} {
      set own 0
    }
  }
  if {$own} {
    lappend trim_knobs $inst
  }
}
puts "clock_trim: [dict size $trim_spine] spine buffers, [llength $trim_knobs] drive only the spine"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc trim_slew {} {
  set worst 0.0
  set pins $::trim_group_pins
  foreach inst $::trim_knobs {
    lappend pins [get_pins [$inst getName]/A]
  }
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Pin arrivals, offsets and spreads at both corners, and the worst figure
proc trim_state {} {
  set state [dict create]
  foreach corner {slow fast} {
    set arrivals($corner) {}
  }
  foreach pin $::trim_group_pins {
    # The query searches arrivals up to the pin, which the iterator does not.
    get_property $pin arrival_max_rise
    lassign [corner_arrivals $pin] arrival(slow) arrival(fast)
    lassign [partition_arrivals $::trim_means $pin] inside(slow) inside(fast)
    foreach corner {slow fast} {
      lappend arrivals($corner) $arrival($corner)
      dict set state offset [get_full_name $pin] $corner \
        [expr {$inside($corner) - [dict get $::trim_top $corner]}]
      dict set state arrival [get_full_name $pin] $corner $arrival($corner)
    }
  }
  set worst 0.0
  foreach corner {slow fast} {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals($corner)] - [tcl::mathfunc::min {*}$arrivals($corner)]}]
    dict set state spread $corner $spread
    set worst [expr {max($worst, $spread)}]
  }
  dict for {pin corners} [dict get $state offset] {
    dict for {corner offset} $corners {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  dict set state worst $worst
  set squares 0.0
  foreach corner {slow fast} {
    set squares [expr {$squares + [dict get $state spread $corner] ** 2}]
  }
  dict for {pin corners} [dict get $state offset] {
    dict for {corner offset} $corners {
      set squares [expr {$squares + $offset ** 2}]
    }
  }
  dict set state squares $squares
  dict set state slew [trim_slew]
  return $state
}

proc trim_top {} {
  worst_slack -max
  lassign [mean_arrivals $::trim_top_pins] slow fast
  set ::trim_top [dict create slow $slow fast $fast]
}

proc trim_print {label state} {
  puts [format "clock_trim: %-6s top registers' mean %.3f ns slow, %.3f ns fast" $label \
    [dict get $::trim_top slow] [dict get $::trim_top fast]]
  dict for {pin corners} [dict get $state arrival] {
    puts [format "clock_trim: %-6s %-18s pin %.3f / %.3f ns, offset %+.3f / %+.3f ns (slow / fast)" \
      $label $pin [dict get $corners slow] [dict get $corners fast] \
      [dict get $state offset $pin slow] [dict get $state offset $pin fast]]
  }
  puts [format "clock_trim: %-6s pin spread %.3f ns slow, %.3f ns fast; worst figure %.3f ns; worst spine slew %.3f ns" \
    $label [dict get $state spread slow] [dict get $state spread fast] [dict get $state worst] \
    [dict get $state slew]]
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

trim_top
set trim_state_now [trim_state]
trim_print before $trim_state_now
set trim_slew_limit [expr {max($::env(CLOCK_TRIM_SLEW), [dict get $trim_state_now slew])}]
set trim_changes {}
# A trial is better when its worst figure is lower by 1 ps or more, or no
# higher and its sum of squared figures lower, which lets the search cross
# changes that move only the figures below the worst.
proc trim_better {trial than} {
  set worst [dict get $trial worst]
  set bound [dict get $than worst]
  return [expr {$worst < $bound - 0.001
                || ($worst <= $bound && [dict get $trial squares] < [dict get $than squares] - 1e-6)}]
}

for {set step 1} {$step <= 24} {incr step} {
  set best ""
  set best_state $trim_state_now
  foreach inst $trim_knobs {
    set original [$inst getMaster]
    foreach size $trim_sizes {
      if {$size eq [$original getName]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $size]
      set trial [trim_state]
      if {[dict get $trial slew] <= $trim_slew_limit && [trim_better $trial $best_state]} {
        set best [list $inst $size]
        set best_state $trial
      }
    }
    $inst swapMaster $original
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst size
  lappend trim_changes "[$inst getName] [[$inst getMaster] getName] -> $size"
  $inst swapMaster [[ord::get_db] findMaster $size]
  trim_top
  set trim_state_now [trim_state]
  puts [format "clock_trim: step %d, %s to %s, worst figure %.3f ns" $step [$inst getName] $size \
    [dict get $trim_state_now worst]]
}
trim_print after $trim_state_now
puts "clock_trim: [llength $trim_changes] buffers resized"
set trim_file [open $::env(ECO_OUTPUT_DIR)/clock_trim.txt w]
puts $trim_file "Spine buffers resized by flow/das_top/clock_trim.tcl, before routing again"
foreach change $trim_changes {
  puts $trim_file $change
}
close $trim_file
