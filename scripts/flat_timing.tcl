# ============================================================================
# flat_timing.tcl  Flat setup and hold across the partitions
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)
set tag    ${mode}_$corner

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes das_top]} {
  puts "flat_timing: das_top does not link"
  exit 1
}

set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == das_group" *] {get_full_name $cell}]]
if {[llength $instances] != 4} {
  puts "flat_timing: [llength $instances] copies of das_group, not 4"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The SPEF is read before the SDC, whose port delays count from the mean clock
# arrival, and again after it, because a load that the SDC sets after a SPEF
# is timed wrongly until the SPEF is read again. The top's file alone can't be
# read again, since it would drop the partitions' part of every boundary net.
# Without SPEF names the run checks only the mechanics.

set top_spef   $::env(FLAT_TOP_SPEF)
set group_spef $::env(FLAT_GROUP_SPEF)

proc read_parasitics {} {
  global top_spef group_spef instances
  if {$top_spef eq ""} {
    return
  }
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $group_spef
  }
}

read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics
if {$top_spef ne ""} {
  report_parasitic_annotation
}

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------
# Every data pin of the four copies; the clock pin carries no data path.

set boundary {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if {[get_full_name $pin] ne "$instance/clk_core"} {
      lappend boundary $pin
    }
  }
}

# ----------------------------------------------------------------------------
# Slack, overall and across the boundary
# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at both

set checks {min}
if {$corner eq "slow"} {
  set checks {max min}
}

set summary [open $output/summary_$tag.txt w]
foreach check $checks {
  set name  [expr {$check eq "max" ? "setup" : "hold"}]
  set worst [expr {[sta::worst_slack_cmd $check] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $check] * 1e9}]

  set crossing ""
  foreach path_end [find_timing_paths -through $boundary -path_delay $check -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$crossing eq "" || $slack < $crossing} {
      set crossing $slack
    }
  }
  if {$crossing ne ""} {
    set crossing [format %.3f $crossing]
  } else {
    set crossing "-"
  }
  puts $summary [format "%-6s  %-6s  %-5s  %9.3f  %12.3f  %9s" $mode $corner $name $worst $total $crossing]

  set file $output/boundary_${tag}_$name.txt
  report_checks -path_delay $check -through $boundary -group_path_count 20 \
    -format end -digits 3 > $file
  report_checks -path_delay $check -through $boundary -group_path_count 3 \
    -fields {fanout cap slew} -digits 3 >> $file

  # Worst endpoints anywhere
  report_checks -path_delay $check -group_path_count 20 -format end -digits 3 \
    > $output/worst_${tag}_$name.txt
}
close $summary

check_setup -verbose
exit 0
