# ============================================================================
# strip_report.tcl  Slew and slack of every side-strip net, bit by bit
# ============================================================================
# Reads a top database with the strip repeaters of flow 1.1
# (flow/das_top/strips.tcl) and writes, for each of the 144 strip nets, the
# chain from its driver to its loads: each repeater's output slew at the slow
# corner, and the worst setup slack (slow corner) and hold slack (fast
# corner) of the paths through the chain. The parasitics are estimated from
# placement or global routing, or read from SPEF at both corners.
#
# Environment: REPORT_DATABASE, REPORT_LIBERTY_SLOW, REPORT_LIBERTY_FAST,
# REPORT_SDC, REPORT_PARASITICS (placement, global_routing, or two SPEF files,
# slow then fast), REPORT_OUTPUT, and REPORT_TREE=0 before the clock tree. A database without the repeaters, a chain
# that cannot be followed or a pin without timing fails the report (exit 1).

read_db $::env(REPORT_DATABASE)

define_corners slow fast
foreach library $::env(REPORT_LIBERTY_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(REPORT_LIBERTY_FAST) {
  read_liberty -corner fast $library
}
source $::env(PROJECT_ROOT)/flow/lib/layer_rc.tcl

set parasitics $::env(REPORT_PARASITICS)
proc load_parasitics {} {
  global parasitics
  if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
    estimate_parasitics -$parasitics
  } else {
    foreach corner {slow fast} spef $parasitics {
      read_spef -corner $corner $spef
    }
  }
}
load_parasitics
# Before the clock tree (REPORT_TREE=0) the clocks stay ideal.
set tree [expr {[info exists ::env(REPORT_TREE)] ? $::env(REPORT_TREE) : 1}]
if {$tree} {
  set ::clock_tree_built 1
}
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
load_parasitics

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
  return [expr {$inst ne "" && [string match strip_rep_* [$inst getName]]}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Partition pins on the strips: inputs whose driver is a repeater and
# outputs whose load is one
set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "das_group"} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set chain {}
    if {[$pin isInputSignal]} {
      set driver [driver_of $net]
      while {[is_repeater $driver]} {
        set chain [linsert $chain 0 $driver]
        set driver [driver_of [[$driver findITerm A] getNet]]
      }
    } else {
      set next $net
      for {set found 1} {$found} {} {
        set found 0
        foreach iterm [$next getITerms] {
          if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            lappend chain [$iterm getInst]
            set next [[[$iterm getInst] findITerm X] getNet]
            set found 1
            break
          }
        }
      }
    }
    if {[llength $chain]} {
      lappend chains [list "[$inst getName]/[[$pin getMTerm] getName]" $chain]
    }
  }
}

set repeaters 0
foreach inst [$block getInsts] {
  if {[is_repeater $inst]} {
    incr repeaters
  }
}
set chained [tcl::mathop::+ 0 {*}[lmap entry $chains {llength [lindex $entry 1]}]]
if {!$repeaters || $chained != $repeaters} {
  puts "strip_report: FAIL, $repeaters repeaters, $chained of them on chains from partition pins"
  exit 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

sta::worst_slack_cmd max
# Properties come in the user's unit, ns.
proc ns {value} {
  return [format %.3f $value]
}
proc slew_of {pin_name} {
  set pin [get_pins $pin_name]
  return [ns [get_property $pin slew_max]]
}
set failed 0
proc slack_of {pin_name check scene} {
  set paths [find_timing_paths -through [get_pins $pin_name] -path_delay $check \
               -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    incr ::failed
    return "-"
  }
  return [ns [get_property [lindex $paths 0] slack]]
}

set file [open $::env(REPORT_OUTPUT) w]
puts $file "# Side-strip nets of [file tail $::env(REPORT_DATABASE)], parasitics: $parasitics"
puts $file "# Written by scripts/strip_report.tcl. Slew in ns at the repeater's output (slow corner);"
puts $file "# setup slack (slow) and hold slack (fast) in ns of the worst path through the chain."
puts $file [format "%-28s  %-40s  %9s  %9s  %9s" pin "repeater slews (driver side first)" \
  "max slew" setup hold]
set worst_slew 0.0
set worst_setup ""
set worst_hold ""
foreach entry [lsort -dictionary -index 0 $chains] {
  lassign $entry pin chain
  set slews [lmap inst $chain {slew_of "[$inst getName]/X"}]
  set middle "[[lindex $chain 0] getName]/X"
  set setup [slack_of $middle max slow]
  set hold  [slack_of $middle min fast]
  set largest [tcl::mathfunc::max {*}$slews]
  set worst_slew [expr {max($worst_slew, $largest)}]
  if {$setup ne "-" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "-" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
  puts $file [format "%-28s  %-40s  %9s  %9s  %9s" $pin [join $slews " "] $largest $setup $hold]
}
puts $file [format "summary  nets %d  repeaters %d  worst repeater slew %.3f ns  worst setup %s ns  worst hold %s ns" \
  [llength $chains] $repeaters $worst_slew $worst_setup $worst_hold]
close $file
puts [format "strip_report: %d nets, %d repeaters, worst slew %.3f ns, setup %s ns, hold %s ns" \
  [llength $chains] $repeaters $worst_slew $worst_setup $worst_hold]
if {$failed} {
  puts "strip_report: FAIL, $failed chains without a timed path"
  exit 1
}
exit 0
