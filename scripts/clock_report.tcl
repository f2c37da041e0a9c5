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
# CLOCK_IDEAL_PORT=1 reads the constraints as the partition's timing views do
# (::writing_views): without the SDC's driving cells, so that the clock
# enters the clock port with no driver delay and a sharp edge. The top's
# clock flow takes a partition's insertion delay from such a report, since at
# the top the spine's buffer beside the pin drives it.
set ideal_port [expr {[info exists ::env(CLOCK_IDEAL_PORT)] && $::env(CLOCK_IDEAL_PORT)}]
if {$ideal_port} {
  set ::writing_views 1
}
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

# Port slew
# At the top, the spine's tap drives the partition's clock pin with a slew of
# its own, which an ideal port leaves out and which delays the partition's
# first clock buffers. With the ideal port, the registers' mean on clk_core is
# given again at a port slew of 0.1 ns, so that the top's ECO round
# (flow/das_top/clock_trim.tcl) can take the partition's insertion delay at
# the slew that each pin has.
if {$ideal_port && $::env(CLOCK_LEVEL) eq "das_group"} {
  set port_slew 0.1
  set_input_transition $port_slew [get_ports clk_core]
  worst_slack -max
  set times {}
  foreach pin [dict get $classes registers] {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] == 1 && [get_name [lindex $pin_clocks 0]] eq "clk_core"} {
      set time [pin_arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    puts "clock_report: FAIL, no clk_core register arrival at a port slew of $port_slew ns"
    exit 1
  }
  lappend rows [row $corner clk_core [format "registers, slew %.3f" $port_slew] $times]
}

# ----------------------------------------------------------------------------
# Across the levels
# ----------------------------------------------------------------------------
# The partitions' registers come from the flat top, timed with the same
# corner, because a sum of the top's pin arrival and the partition's own
# insertion counts the partition SDC's port driver and misses the real load
# and slew at the pin (0.3 ns too late at the slow corner on the last top).

set across {}
set flat {}
if {$::env(CLOCK_LEVEL) eq "das_top"} {
  set file [open $::env(CLOCK_FLAT) r]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 5} {
      lassign $line level count low mean high
      dict set flat $level [list $count $low $mean $high]
    }
  }
  close $file
  if {![dict exists $flat top] || [dict size $flat] != 5} {
    puts "clock_report: FAIL, the flat arrivals in $::env(CLOCK_FLAT) are incomplete"
    exit 1
  }
  set top_mean [lindex [dict get $flat top] 2]
  dict for {level entry} $flat {
    lassign $entry count low mean high
    lappend across [format "%-6s  %-9s  %-22s  %6d  %7.3f  %7.3f  %7.3f  %7.3f" \
      $corner clk_core "flat $level" $count $low $mean $high [expr {$high - $low}]]
    if {$level ne "top"} {
      lappend across [format "%-6s  %-9s  %-22s  %6s  %7s  %+7.3f  (mean less the top registers' mean)" \
        $corner clk_core "$level offset" "" "" [expr {$mean - $top_mean}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# The skew budgets are read from the clock tree table of the specification,
# where each has its reason, so that every number stands in one place.

set budgets {}
set file [open $::env(CLOCK_SPEC) r]
set table 0
foreach line [split [read $file] \n] {
  if {[regexp {^Figure\s+Budget\s+Reason} $line]} {
    set table 1
  } elseif {$table && $line eq ""} {
    break
  } elseif {$table && [regexp {^(\S.*?)\s+([0-9.]+) ns\s} $line -> name value]} {
    dict set budgets $name $value
  }
}
close $file

set needed {"partition registers"}
if {$::env(CLOCK_LEVEL) eq "das_top"} {
  set needed {"partition registers" "top registers" "partition clock pins" "partition offset"}
}
foreach name $needed {
  if {![dict exists $budgets $name]} {
    puts "clock_report: FAIL, no budget for $name in $::env(CLOCK_SPEC)"
    exit 1
  }
}

# Figures against their budgets: name, what was measured, the figure
set figures {}
set core {}
if {[dict exists $arrivals clk_core]} {
  foreach {class time} [dict get $arrivals clk_core] {
    dict lappend core $class $time
  }
}
if {$::env(CLOCK_LEVEL) eq "das_group"} {
  if {![dict exists $core registers]} {
    puts "clock_report: FAIL, no clk_core register measured"
    exit 1
  }
  lappend figures [list "partition registers" "spread" [lindex [summary [dict get $core registers]] 4]]
} else {
  if {![dict exists $core registers] || ![dict exists $core partitions]} {
    puts "clock_report: FAIL, no clk_core register or partition pin measured"
    exit 1
  }
  lappend figures [list "top registers" "spread" [lindex [summary [dict get $core registers]] 4]]
  lappend figures [list "partition clock pins" "spread of [llength [dict get $core partitions]] pins" \
    [lindex [summary [dict get $core partitions]] 4]]
  dict for {level entry} $flat {
    if {$level eq "top"} {
      continue
    }
    lassign $entry count low mean high
    lappend figures [list "partition registers" "spread in $level" [expr {$high - $low}]]
    lappend figures [list "partition offset" "$level mean less top mean" [expr {$mean - $top_mean}]]
  }
}

set over 0
set checks {}
foreach figure $figures {
  lassign $figure name measured value
  set budget [dict get $budgets $name]
  set verdict pass
  if {abs($value) > $budget} {
    set verdict FAIL
    incr over
  }
  lappend checks [format "%-6s  %-20s  %-28s  %+7.3f  %5.3f  %s" $corner $name $measured $value $budget $verdict]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $::env(CLOCK_OUTPUT) w]
puts $file "database    $database"
puts $file "corner      $corner, parasitics $parasitics"
puts $file "tree        $tree_cells clock buffers and inverters"
if {$ideal_port} {
  puts $file "ports       no driving cells (as the timing views)"
}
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
puts $file ""
puts $file [format "%-6s  %-20s  %-28s  %7s  %5s" corner budget figure ns limit]
puts $file [join $checks \n]
close $file

# A clock that reaches no register, or a clock pin without an arrival, means
# the constraints do not match the database.
if {$unreached || $missing} {
  puts "clock_report: FAIL, $unreached clocks reach no register, $missing clock pins unmeasured"
  exit 1
}
if {$over} {
  puts "clock_report: FAIL, $over clk_core figures over their budgets at the $corner corner"
  exit 3
}
exit 0
