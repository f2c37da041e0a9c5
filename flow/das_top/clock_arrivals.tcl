# ============================================================================
# clock_arrivals.tcl  Clock arrivals of the two levels by corner
# ============================================================================
# Sourced by clock_offset.tcl (clock tree stage, estimated wires) and by
# clock_trim.tcl (ECO round, extracted wires). Both sessions load the slow
# and the fast corner.

# Partition registers' mean insertion delay at each corner, in ns, from the
# partition's clock report (scripts/clock_report.sh --ideal-port, written by
# the partition's build beside its views): keys slow and fast with an ideal
# clock port, and, where the report gives the mean at a port slew too,
# "slow slew" and "fast slew" as {slew mean}.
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
    } elseif {[regexp {^(slow|fast)\s+clk_core\s+registers, slew ([0-9.]+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                 $line -> corner slew pins low mean high]} {
      dict set means "$corner slew" [list $slew $mean]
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

# Clock pins of the top's own registers on clk_core (standard cells only)
proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] == 1 && [get_name [lindex $pin_clocks 0]] eq "clk_core"
        && [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# clk_core pins of the partition copies, in the database's order
proc partition_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "das_group"} {
      lappend pins [get_pins [$inst getName]/clk_core]
    }
  }
  return $pins
}

# Mean of corner_arrivals over pins: {slow fast}
proc mean_arrivals {pins} {
  set sum_slow 0.0
  set sum_fast 0.0
  foreach pin $pins {
    lassign [corner_arrivals $pin] slow fast
    set sum_slow [expr {$sum_slow + $slow}]
    set sum_fast [expr {$sum_fast + $fast}]
  }
  return [list [expr {$sum_slow / [llength $pins]}] [expr {$sum_fast / [llength $pins]}]]
}

# Partition registers' mean insertion delay behind a pin with the given
# rising slew (ns) at one corner, interpolated between the report's ideal
# port and its port slew. The clock tap beside the pin gives it a slew of
# about 0.065 ns at the slow corner, and that slew delays the partition's
# first clock buffers: on the release-1.1 top the ideal port's mean put every
# partition 0.024 ns (slow) and 0.007 ns (fast) earlier than its registers'
# flat arrivals.
proc partition_inside {means corner slew} {
  if {![dict exists $means "$corner slew"]} {
    error "clock: the partition's clock report gives no $corner register row at a port slew"
  }
  lassign [dict get $means "$corner slew"] port_slew port_mean
  set ideal [dict get $means $corner]
  return [expr {$ideal + ($port_mean - $ideal) * $slew / $port_slew}]
}

# Mean arrival of a partition's registers behind a partition clock pin, at
# the slow and the fast corner: the pin's arrival plus the insertion delay at
# the pin's slew (late at the slow corner, early at the fast one)
proc partition_arrivals {means pin} {
  # The query searches arrivals up to the pin, which the iterator does not.
  set slew(slow) [get_property $pin slew_max_rise]
  set slew(fast) [get_property $pin slew_min_rise]
  lassign [corner_arrivals $pin] arrival(slow) arrival(fast)
  return [list [expr {$arrival(slow) + [partition_inside $means slow $slew(slow)]}] \
               [expr {$arrival(fast) + [partition_inside $means fast $slew(fast)]}]]
}
