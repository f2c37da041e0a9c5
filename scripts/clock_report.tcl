# ============================================================================
# clock_report.tcl  Clock insertion delay and skew of one level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set database $::env(CLOCK_DATABASE)
if {![file readable $database]} {
  puts "clock_report: FAIL, no database $database"
  exit 1
}
read_db $database
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  puts "clock_report: FAIL, the constraints define no clock"
  exit 1
}
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The first slack query times the design, so that every pin has its arrival.
worst_slack -max

# ----------------------------------------------------------------------------
# Clock pins by class
# ----------------------------------------------------------------------------

# Tree cells by the names that the tree builder gives them
set block [ord::get_db_block]
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clkinv_* [$inst getName]]} {
    incr tree_cells
  }
}

set classes {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_* $master]} {
    dict lappend classes registers $pin
  }
}

# Memories and partitions by their clocked input pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set class [expr {[string match RM_* [$master getName]] ? "macros" : "partitions"}]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
      dict lappend classes $class $pin
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The arrival of a rising clock edge, midway between its early and late
# arrival, so that the derates of the SDC cancel.

proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([$late arrival] + [$early arrival]) / 2.0 * 1e9}]
}

proc summary {values} {
  set count [llength $values]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

set corner $::env(CLOCK_CORNER)
set rows {}
set arrivals {}
set partition_pins {}
set missing 0
dict for {class pins} $classes {
  foreach pin $pins {
    set pin_clocks [get_property $pin clocks]
    set time [pin_arrival $pin]
    if {$time eq "" || [llength $pin_clocks] != 1} {
      incr missing
      continue
    }
    dict lappend arrivals [get_name [lindex $pin_clocks 0]] $class $time
    if {$class eq "partitions"} {
      dict set partition_pins [get_full_name $pin] [list [get_name [lindex $pin_clocks 0]] $time]
    }
  }
}

proc row {corner clock class values} {
  lassign [summary $values] count low mean high spread
  return [format "%-6s  %-9s  %-22s  %6d  %7.3f  %7.3f  %7.3f  %7.3f" \
    $corner $clock $class $count $low $mean $high $spread]
}

set unreached 0
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    lappend rows [format "%-6s  %-9s  %-22s  %6d  reaches no register" $corner $clock - 0]
    incr unreached
    continue
  }
  set by_class {}
  foreach {class time} [dict get $arrivals $clock] {
    dict lappend by_class $class $time
  }
  foreach class {registers macros partitions} {
    if {[dict exists $by_class $class]} {
      lappend rows [row $corner $clock $class [dict get $by_class $class]]
    }
  }
}

# ----------------------------------------------------------------------------
# Across the levels
# ----------------------------------------------------------------------------
# A partition's register sees the arrival at its clock pin here plus its own
# insertion delay, from its own report at the same corner. That report was
# made with the partition SDC's driving cell at the clock port.

set across {}
if {[info exists ::env(CLOCK_PARTITION)] && $::env(CLOCK_PARTITION) ne ""} {
  set own {}
  set file [open $::env(CLOCK_PARTITION) r]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 8 && [lindex $line 0] eq $corner && [string is integer [lindex $line 3]]} {
      lassign $line - clock class count low mean high
      dict set own $clock $class [list $count $low $mean $high]
    }
  }
  close $file

  foreach clock $clocks {
    if {![dict exists $arrivals $clock]} {
      continue
    }
    set top_registers {}
    foreach {class time} [dict get $arrivals $clock] {
      if {$class eq "registers"} {
        lappend top_registers $time
      }
    }
    set chip_low  {}
    set chip_high {}
    set chip_sum  0.0
    set chip_count 0
    set top_mean   ""
    if {[llength $top_registers]} {
      lassign [summary $top_registers] count low mean high
      lappend chip_low $low
      lappend chip_high $high
      set chip_sum [expr {$chip_sum + $mean * $count}]
      incr chip_count $count
      set top_mean $mean
    }

    dict for {pin entry} $partition_pins {
      lassign $entry pin_clock time
      if {$pin_clock ne $clock} {
        continue
      }
      set own_clock [lindex [split $pin /] end]
      set instance [join [lrange [split $pin /] 0 end-1] /]
      foreach class {registers macros} {
        if {![dict exists $own $own_clock $class]} {
          if {$class eq "registers"} {
            puts "clock_report: FAIL, the partition report has no $corner registers on $own_clock"
            exit 1
          }
          continue
        }
        lassign [dict get $own $own_clock $class] count low mean high
        set low  [expr {$time + $low}]
        set mean [expr {$time + $mean}]
        set high [expr {$time + $high}]
        lappend across [format "%-6s  %-9s  %-22s  %6d  %7.3f  %7.3f  %7.3f  %7.3f" \
          $corner $clock "$instance $class" $count $low $mean $high [expr {$high - $low}]]
        if {$class eq "registers"} {
          lappend chip_low $low
          lappend chip_high $high
          set chip_sum [expr {$chip_sum + $mean * $count}]
          incr chip_count $count
          if {$top_mean ne ""} {
            lappend across [format "%-6s  %-9s  %-22s  %6s  %7s  %+7.3f  (mean less the top registers' mean)" \
              $corner $clock "$instance offset" "" "" [expr {$mean - $top_mean}]]
          }
        }
      }
    }
    if {$chip_count} {
      set low  [tcl::mathfunc::min {*}$chip_low]
      set high [tcl::mathfunc::max {*}$chip_high]
      lappend across [format "%-6s  %-9s  %-22s  %6d  %7.3f  %7.3f  %7.3f  %7.3f" \
        $corner $clock "all registers" $chip_count $low [expr {$chip_sum / $chip_count}] \
        $high [expr {$high - $low}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $::env(CLOCK_OUTPUT) w]
puts $file "database    $database"
puts $file "corner      $corner, parasitics $parasitics"
puts $file "tree        $tree_cells clock buffers and inverters"
if {$missing} {
  puts $file "unmeasured  $missing clock pins without one clock or an arrival"
}
puts $file ""
puts $file [format "%-6s  %-9s  %-22s  %6s  %7s  %7s  %7s  %7s" \
  corner clock class pins min mean max skew]
puts $file [join $rows \n]
if {[llength $across]} {
  puts $file ""
  puts $file [join $across \n]
}
close $file

# A clock that reaches no register, or a clock pin without an arrival, means
# the constraints do not match the database.
if {$unreached || $missing} {
  puts "clock_report: FAIL, $unreached clocks reach no register, $missing clock pins unmeasured"
  exit 1
}
exit 0
