# ============================================================================
# check_floorplan.tcl  Placed partition against its floorplan and scan targets
# ============================================================================

# Run in openroad with CHECK_DATABASE (a placed .odb) and CHECK_CONFIG (the
# flow's config.mk).
# With CHECK_FROZEN (the frozen routed .odb that an ECO build started from),
# the macro placement is held to it (frozen_macros.tcl).

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization of cells and macros over the core, 52% within 1.5 points, is
# the floorplan's design point and is judged on the placed database. The
# outline is fixed at RTL freeze, and 1.5 points (about 9% of the cell area)
# cover what repair and small RTL fixes add or save before the outline must be
# redrawn. On a later database (CHECK_UTILIZATION=report) the figure is only
# reported, with the clock tree, hold, antenna and ECO cells counted apart.
set utilization_target    52.0
set utilization_tolerance 1.5
set utilization_mode      [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : "judge"}]
if {$utilization_mode ni {judge report}} {
  error "check_floorplan: CHECK_UTILIZATION must be judge or report"
}

set memory_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set pin_keep_out    7.56
set side_keep_out   2.16
set chain_limit     500
set signal_top      Metal5
set signal_bottom   Metal2
set supply_layer    TopMetal1
set sync_first      {*stage1*}

set sides {
  south {echo_data* echo_valid echo_ready}
  north {bc_* advance rst_n clk_core capture_done scan_en test_mode scan_in* scan_out*}
  west  {row_in* drain_in*}
  east  {row_out* drain_out*}
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach {name expected} [list MAX_ROUTING_LAYER $signal_top MIN_ROUTING_LAYER $signal_bottom] {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "(unset)"}]
  if {$value ne $expected} {
    fail "setting $name is $value, not $expected"
  } else {
    pass "setting $name $value"
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set top_level [[$tech findLayer $signal_top] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "database routes signals up to level [$block getMaxRoutingLayer], not $signal_top"
} else {
  pass "database routes signals up to $signal_top"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set unplaced   0
array set added {clock 0.0 hold 0.0 antenna 0.0 eco 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![string match *fill* [$master getName]] \
              && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^(clkbuf|clkload|clktap|delaybuf|clkinv)} $name]} {
      set added(clock) [expr {$added(clock) + $area}]
    } elseif {[regexp {^hold} $name]} {
      set added(hold) [expr {$added(hold) + $area}]
    } elseif {[string match *antenna* [$master getName]]} {
      set added(antenna) [expr {$added(antenna) + $area}]
    } elseif {[regexp {^eco} $name]} {
      set added(eco) [expr {$added(eco) + $area}]
    }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$utilization_mode eq "report"} {
  set shares [lmap kind {clock hold antenna eco} {
    format "%s %.2f" $kind [expr {100.0 * $added($kind) / $core_area}]
  }]
  puts "note $summary, of which points: [join $shares {, }] (reported, judged on the placed database)"
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail "$summary, outside $utilization_target +- $utilization_tolerance"
} else {
  pass $summary
}
if {$unplaced} {
  fail "$unplaced instances unplaced"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Edge of a placed macro that carries its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  set middle [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  if {abs($middle - [$box yMin]) < abs($middle - [$box yMax])} {
    return south
  }
  return north
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    lappend memories $inst
  }
}
if {[llength $memories] != 4} {
  fail "[llength $memories] echo macros, not 4"
}

foreach inst $memories {
  set name [$inst getName]
  set box [$inst getBBox]
  set location [$inst getLocation]
  if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
    fail "$name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name outside the core"
  }
  if {[$box yMax] > ([$core yMin] + [$core yMax]) / 2} {
    fail "$name reaches into the north half"
  }
}

# Pairs: even and odd bank of one channel half face each other.
foreach half {low high} {
  set pair {}
  foreach inst $memories {
    if {[string match "*_${half}*" [$inst getName]]} {
      lappend pair $inst
    }
  }
  if {[llength $pair] != 2} {
    fail "[llength $pair] macros in the $half pair"
    continue
  }
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair]
  lassign $pair lower upper
  if {[pin_edge $lower] ne "north" || [pin_edge $upper] ne "south"} {
    fail "$half pair: pins face [pin_edge $lower] and [pin_edge $upper], not each other"
  } else {
    set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    pass [format "%s pair faces across a %.2f um channel (%s below, %s above)" \
      $half $channel [$lower getOrient] [$upper getOrient]]
  }
}

# Keep-outs: no row, and no legalized cell, near a pin edge or touching the
# other edges. Global placement leaves cells off the rows, so there the rows
# alone are judged.
proc keep_out_zone {inst pin_depth side_width} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box   [$inst getBBox]
  set edge  [pin_edge $inst]
  set side  [expr {round($side_width * $units)}]
  set deep  [expr {round($pin_depth * $units)}]
  return [list [expr {[$box xMin] - $side}] \
               [expr {[$box yMin] - ($edge eq "south" ? $deep : $side)}] \
               [expr {[$box xMax] + $side}] \
               [expr {[$box yMax] + ($edge eq "north" ? $deep : $side)}]]
}

proc overlaps {box zone} {
  lassign $zone left bottom right top
  return [expr {[$box xMax] > $left && [$box xMin] < $right \
                  && [$box yMax] > $bottom && [$box yMin] < $top}]
}

set row_bottoms {}
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set legalized 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
    set legalized 0
    break
  }
}

set crowded 0
foreach inst $memories {
  set zone [keep_out_zone $inst $pin_keep_out $side_keep_out]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $zone]} {
      incr crowded
      fail "row [$row getName] inside the keep-out of [$inst getName]"
    }
  }
  if {!$legalized} {
    continue
  }
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] && [overlaps [$other getBBox] $zone]} {
      incr crowded
      if {$crowded <= 5} {
        fail "[$other getName] inside the keep-out of [$inst getName]"
      }
    }
  }
}
set keep_outs "$pin_keep_out um at pins, $side_keep_out um elsewhere"
if {$crowded} {
  fail "$crowded rows or cells inside macro keep-outs ($keep_outs)"
} elseif {$legalized} {
  pass "macro keep-outs clear of rows and cells ($keep_outs)"
} else {
  pass "macro keep-outs clear of rows ($keep_outs); cells not legalized yet"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      return inside
    }
  }
  return unplaced
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

set misplaced 0
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[pin_layer $bterm] ne $supply_layer} {
      fail "supply pin $name on [pin_layer $bterm], not $supply_layer"
    }
    continue
  }
  incr signals
  set wanted ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set actual [pin_side $bterm]
  set level [[[ord::get_db_tech] findLayer [pin_layer $bterm]] getRoutingLevel]
  if {$wanted eq "" || $actual ne $wanted || $level > $top_level} {
    incr misplaced
    fail "pin $name on $actual side, [pin_layer $bterm] (wanted $wanted, up to $signal_top)"
  }
}

# Bit i of the row and drain chains stands at the same height on both sides.
set unmatched 0
foreach {west east} {row_in row_out drain_in drain_out} {
  for {set bit 0} {[$block findBTerm "$west\[$bit\]"] ne "NULL"} {incr bit} {
    set in  [[lindex [[$block findBTerm "$west\[$bit\]"] getBPins] 0] getBBox]
    set out [[lindex [[$block findBTerm "$east\[$bit\]"] getBPins] 0] getBBox]
    if {[$in yMin] != [$out yMin] || [$in yMax] != [$out yMax]} {
      incr unmatched
      fail "$west\[$bit\] and $east\[$bit\] at different heights"
    }
  }
}
if {!$misplaced && !$unmatched} {
  pass "$signals signal pins on their sides, chain bits matched west to east"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan data pins and scan output ports that a net reaches, through buffers
# and the delay cells that hold repair puts on shift paths
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set scan_total 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    incr plain
    if {$plain <= 5} {
      fail "[$inst getName] ([$master getName]) is no scan flip-flop"
    }
  } else {
    incr scan_total
  }
}
if {$plain} {
  fail "$plain flip-flops without scan"
}

set stitched 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flip-flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[info exists visited($object)]} {
      set end "a loop at [$object getName]"
      break
    }
    set visited($object) 1
    incr length
    set last $object
    set root [clock_root [$object findITerm CLK]]
    if {$root ni $clocks} {
      lappend clocks $root
    }
    set net [[$object findITerm Q] getNet]
  }
  incr stitched $length
  set label "chain $chain: $length flip-flops, clock [join $clocks ,], out to $end"
  if {$end ne "scan_out\[$chain\]" || $length == 0 || $length > $chain_limit \
        || [llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    fail $label
  } elseif {[string match $sync_first [$last getName]]} {
    fail "$label, ends on synchronizer stage [$last getName]"
  } else {
    pass $label
  }
}
if {$stitched != $scan_total} {
  fail "$stitched of $scan_total scan flip-flops in chains"
} else {
  pass "all $scan_total scan flip-flops in chains of at most $chain_limit"
}

# ----------------------------------------------------------------------------
# Frozen macros
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_FROZEN)]} {
  source [file join [file dirname [info script]] frozen_macros.tcl]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"
exit 0
