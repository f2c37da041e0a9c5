# ============================================================================
# flat_timing.tcl  Flat setup and hold across the partitions
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)
set tag    ${mode}_$corner

source [file join [file dirname [info script]] flat_design.tcl]

# Wire of the copies
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set file [open $output/parasitics_$tag.txt w]
  dict for {copy entry} $copy_parasitics {
    lassign $entry clock_wire wired bare
    puts $file [format "%-6s  %-6s  %-9s  %9.4f  %7d  %8d" $mode $corner $copy $clock_wire $wired $bare]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------
# The SDC counts its port delays from the mean clock arrival over every
# register it sees. Flat, that mean takes in the partitions' registers, which
# the view-based top sign-off leaves out, so the reference is written beside
# the arrivals of each level.

set clocks [open $output/clocks_$tag.txt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set levels [level_arrivals $clock]
  if {$::unmeasured} {
    puts "flat_timing: $::unmeasured $clock clock pins without an arrival"
    exit 1
  }
  puts $clocks [format "%-6s  %-6s  %-9s  %-9s  %6s  %7s  %7.3f" $mode $corner $clock \
    reference "" "" [mean_clock_arrival $clock]]
  dict for {level values} $levels {
    puts $clocks [format "%-6s  %-6s  %-9s  %-9s  %6d  %7.3f  %7.3f  %7.3f" $mode $corner $clock \
      $level [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}
close $clocks

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------
# Every data pin of the four copies; the clock pin carries no data path. The
# scan pins are listed apart, since the chains enter and leave each copy.

set boundary {}
set scan_pins {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set name [get_full_name $pin]
    if {$name eq "$copy/clk_core"} {
      continue
    }
    lappend boundary $pin
    if {[string match "$copy/scan_in*" $name] || [string match "$copy/scan_out*" $name]} {
      lappend scan_pins $pin
    }
  }
}

# The level of a path's start or end: a port, the top or one of the copies
proc level {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name $pin]
  foreach copy $::copies {
    if {[string match "$copy/*" $name]} {
      return $copy
    }
  }
  return top
}

# The worst path of each endpoint through the pins, one line each, with three
# paths in full after them. Returns the worst slack, or "-" without a path.
proc crossing_list {check pins file} {
  set lines {}
  set worst ""
  foreach path_end [find_timing_paths -through $pins -path_delay $check \
                      -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    lappend lines [list $slack [format "%8.3f  %-8s  %-8s  %s -> %s" $slack \
      [level $start] [level $end] [get_full_name $start] [get_full_name $end]]]
  }
  set channel [open $file w]
  puts $channel [format "%8s  %-8s  %-8s  %s" slack from to "startpoint -> endpoint"]
  foreach line [lsort -real -index 0 $lines] {
    puts $channel [lindex $line 1]
  }
  close $channel
  report_checks -path_delay $check -through $pins -group_path_count 3 \
    -fields {fanout cap slew} -digits 3 >> $file
  if {$worst eq ""} {
    return "-"
  }
  return [format %.3f $worst]
}

# ----------------------------------------------------------------------------
# Slack, overall and across the boundary
# ----------------------------------------------------------------------------

set summary [open $output/summary_$tag.txt w]
foreach check {max min} {
  set name  [expr {$check eq "max" ? "setup" : "hold"}]
  set worst [expr {[sta::worst_slack_cmd $check] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $check] * 1e9}]
  set crossing [crossing_list $check $boundary $output/crossing_${tag}_$name.txt]
  crossing_list $check $scan_pins $output/scan_${tag}_$name.txt
  puts $summary [format "%-6s  %-6s  %-5s  %9.3f  %12.3f  %9s" $mode $corner $name $worst $total $crossing]

  # Worst endpoints anywhere
  report_checks -path_delay $check -group_path_count 20 -format end -digits 3 \
    > $output/worst_${tag}_$name.txt
}
close $summary

check_setup -verbose
exit 0
