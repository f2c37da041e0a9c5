# ============================================================================
# check_top.tcl  Top level against its floorplan, pin and scan targets
# ============================================================================

# Run in openroad with CHECK_DATABASE (a placed or routed .odb of das_top)
# and CHECK_CONFIG (the top's config.mk).
# With CHECK_FROZEN (the frozen routed .odb that an ECO build started from),
# the macro placement is held to it (frozen_macros.tcl).

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Die width over height, 1.6 within 2%. The band is sized in whole rows and
# the width in whole partitions and channels, so 2% (about 13 rows of band)
# holds the outline while the band grows or shrinks a little for the top's
# cells.
set aspect_target    1.6
set aspect_tolerance 0.02

set group_master     das_group
set group_count      4
set group_orient     R0
set channel_limit    40.0
set memory_master    RM_IHPSG13_1P_512x64_c2_bm_bist
set memory_count     4
set memory_orient    R0
set pin_keep_out     11.34
set chain_limit      500
set signal_top       TopMetal1
set signal_bottom    Metal2
set supply_layer     TopMetal2
set sync_first       {*stage1*}

set sides {
  west  {tx_in* exch_in_*}
  east  {tx_out* exch_out_*}
  south {echo*}
  north {beam_* reg_* sync_* clk_* rst_* scan_en test_mode scan_in* scan_out*}
}
set controls {clk_core clk_tx clk_reg rst_core_n rst_tx_n rst_reg_n scan_en test_mode}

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

proc overlaps {box zone} {
  lassign $zone left bottom right top
  return [expr {[$box xMax] > $left && [$box xMin] < $right \
                  && [$box yMax] > $bottom && [$box yMin] < $top}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {box outer} {
  return [expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] \
                  && [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}]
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
set core  [$block getCoreArea]
set die   [$block getDieArea]

set top_level    [[$tech findLayer $signal_top] getRoutingLevel]
set bottom_level [[$tech findLayer $signal_bottom] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "database routes signals up to level [$block getMaxRoutingLayer], not $signal_top"
} else {
  pass "database routes signals up to $signal_top"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
set summary [format "outline %.2f x %.2f um, %.4f:1" $die_width $die_height $aspect]
if {abs($aspect / $aspect_target - 1.0) > $aspect_tolerance} {
  fail "$summary, outside $aspect_target within [expr {100 * $aspect_tolerance}]%"
} else {
  pass "$summary (target $aspect_target within [expr {100 * $aspect_tolerance}]%)"
}
if {![inside $core $die]} {
  fail "core [corners $core] reaches outside the die"
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The copies are found by master and put in order by the number that ends
# their instance names.

set groups {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $group_master} {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      fail "partition [$inst getName] has no number in its name"
      continue
    }
    lappend groups [list $index $inst]
  } elseif {$master eq $memory_master} {
    lappend memories $inst
  }
}
set groups [lmap entry [lsort -integer -index 0 $groups] {lindex $entry 1}]
if {[llength $groups] != $group_count} {
  fail "[llength $groups] copies of $group_master, not $group_count"
}

# Placement of a hard macro: status, grid, core and orientation
proc check_macro {inst orientation} {
  set name [$inst getName]
  set box [$inst getBBox]
  set location [$inst getLocation]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems 0
  if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
    fail "$name off the manufacturing grid"
    incr problems
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
    incr problems
  }
  if {![inside $box [[ord::get_db_block] getCoreArea]]} {
    fail "$name outside the core"
    incr problems
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], not $orientation"
    incr problems
  }
  return $problems
}

set group_problems 0
foreach inst $groups {
  incr group_problems [check_macro $inst $group_orient]
}

# Name order must be the row chain's order and run west to east.
set channels {}
for {set index 1} {$index < [llength $groups]} {incr index} {
  set west [lindex $groups [expr {$index - 1}]]
  set east [lindex $groups $index]
  set west_box [$west getBBox]
  set east_box [$east getBBox]

  set feed [[$west findITerm "row_out\[0\]"] getNet]
  if {$feed eq "NULL" || [[$east findITerm "row_in\[0\]"] getNet] ne $feed} {
    fail "[$west getName] does not feed [$east getName] over the row chain"
    incr group_problems
  }

  if {[$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin]} {
    fail "[$west getName] and [$east getName] are not side by side"
    incr group_problems
    continue
  }
  set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  lappend channels [format %.2f $channel]
  if {$channel <= 0} {
    fail "[$east getName] is not east of [$west getName] (channel $channel um)"
    incr group_problems
    continue
  }
  if {$channel > $channel_limit} {
    fail [format "channel between %s and %s is %.2f um, over %.1f um" \
      [$west getName] [$east getName] $channel $channel_limit]
    incr group_problems
  }

  # Plain channel: no rows and no cells
  set zone [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
                 [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $zone]} {
      incr rows
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $zone]} {
      incr cells
    }
  }
  if {$rows || $cells} {
    fail "channel between [$west getName] and [$east getName] holds $rows rows and $cells cells"
    incr group_problems
  }
}

if {!$group_problems && [llength $groups] == $group_count} {
  set names [lmap inst $groups {$inst getName}]
  set lefts [lmap inst $groups {format %.2f [microns [[$inst getBBox] xMin]]}]
  pass "partitions [join $names {, }] west to east in row-chain order at x = [join $lefts {, }] um, all $group_orient"
  pass "plain channels [join $channels {, }] um, at most $channel_limit um"
}

# ----------------------------------------------------------------------------
# Band macros
# ----------------------------------------------------------------------------

# Edge of a placed memory that carries its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  set middle [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  if {abs($middle - [$box yMin]) < abs($middle - [$box yMax])} {
    return south
  }
  return north
}

if {[llength $memories] != $memory_count} {
  fail "[llength $memories] band macros, not $memory_count"
}
set memory_problems 0
foreach inst $memories {
  incr memory_problems [check_macro $inst $memory_orient]
  if {[[$inst getBBox] yMax] != [$die yMax]} {
    fail "[$inst getName] not on the north edge"
    incr memory_problems
  }
  if {[pin_edge $inst] ne "south"} {
    fail "[$inst getName] has its pins on the [pin_edge $inst] edge, not facing the band"
    incr memory_problems
  }
}

set hard [concat $groups $memories]
for {set first 0} {$first < [llength $hard]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $hard]} {incr second} {
    set one [lindex $hard $first]
    set two [lindex $hard $second]
    if {[overlaps [$one getBBox] [corners [$two getBBox]]]} {
      fail "[$one getName] overlaps [$two getName]"
      incr memory_problems
    }
  }
}
if {!$memory_problems && [llength $memories] == $memory_count} {
  pass "$memory_count band macros fixed on the grid inside the core, $memory_orient, pins south; no hard macros overlap"
}

# Keep-outs: a strip below the pins, cleared by a hard blockage in the
# floorplan, and the row halo of the flow settings around each macro. No cell
# may sit in either, and a row may reach into them only under a hard blockage,
# which keeps cells off that part. Global placement leaves cells off the rows,
# so there the rows alone are judged.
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

# Part of a row inside a zone that no hard blockage covers
proc row_open {row zone} {
  set box [$row getBBox]
  set left  [expr {max([$box xMin], [lindex $zone 0])}]
  set right [expr {min([$box xMax], [lindex $zone 2])}]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set cover [$blockage getBBox]
    if {![$blockage isSoft] && [$cover xMin] <= $left && [$cover xMax] >= $right \
          && [$cover yMax] > [$box yMin] && [$cover yMin] < [$box yMax]} {
      return 0
    }
  }
  return 1
}

set halo {}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    fail "setting $name unset"
    lappend halo 0
  } else {
    lappend halo [dict get $settings $name]
  }
}
lassign [lmap value [concat $pin_keep_out $halo] {expr {round($value * [$block getDbUnitsPerMicron])}}] \
  deep halo_x halo_y
set crowded 0
foreach inst $memories {
  set box [$inst getBBox]
  set zones [list \
    [list [$box xMin] [expr {[$box yMin] - $deep}] [$box xMax] [$box yMin]] \
    [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]]
  foreach zone $zones {
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $zone] && [row_open $row $zone]} {
        incr crowded
        if {$crowded <= 5} {
          fail "row [$row getName] inside the keep-out of [$inst getName]"
        }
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
}
set keep_outs "$pin_keep_out um below the pins, halo [join $halo { x }] um"
if {$crowded} {
  fail "$crowded rows or cells inside band macro keep-outs ($keep_outs)"
} elseif {$legalized} {
  pass "band macro keep-outs clear of open rows and cells ($keep_outs)"
} else {
  pass "band macro keep-outs clear of open rows ($keep_outs); cells not legalized yet"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [pin_box $bterm]
  if {$box eq ""} { return unplaced }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_middle {bterm axis} {
  set box [pin_box $bterm]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pin within the x span of an instance
proc over {bterm inst} {
  set x [pin_middle $bterm x]
  set box [$inst getBBox]
  return [expr {$x >= [$box xMin] && $x <= [$box xMax]}]
}

set misplaced 0
set signals 0
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          dict set supplies $name 1
        }
      }
    }
    if {![dict exists $supplies $name]} {
      fail "supply pin $name has no shape on $supply_layer"
    }
    continue
  }
  incr signals
  set wanted ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set actual [pin_side $bterm]
  set box [pin_box $bterm]
  set layer [expr {$box eq "" ? "none" : [[$box getTechLayer] getName]}]
  set level [expr {$box eq "" ? 0 : [[$box getTechLayer] getRoutingLevel]}]
  if {$wanted eq "" || $actual ne $wanted || $level > $top_level || $level < $bottom_level} {
    incr misplaced
    if {$misplaced <= 20} {
      fail "pin $name on $actual side, $layer (wanted $wanted, $signal_bottom to $signal_top)"
    }
  }
  if {$actual eq "north"} {
    foreach memory $memories {
      if {[over $bterm $memory]} {
        incr misplaced
        fail "pin $name stands over [$memory getName]"
      }
    }
  }
}
if {$misplaced > 20} {
  fail "$misplaced pins off their sides or layers"
}
if {!$misplaced} {
  pass "$signals signal pins on their sides, $signal_bottom to $signal_top, north pins clear of the band macros"
}
if {[dict size $supplies]} {
  pass "supply pins [join [dict keys $supplies] {, }] on $supply_layer"
}

# The west and east pins pair up by height, and the transmit bus rises from
# bit 0 at the south end.
set unmatched 0
set previous -1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match tx_in* $name] && ![string match exch_in_* $name]} {
    continue
  }
  set partner [$block findBTerm [string map {tx_in tx_out exch_in exch_out} $name]]
  if {$partner eq "NULL" || [pin_box $bterm] eq "" || [pin_box $partner] eq "" \
        || [pin_middle $bterm y] != [pin_middle $partner y]} {
    incr unmatched
    fail "$name and its east partner at different heights"
  }
}
for {set bit 0} {[$block findBTerm "tx_in\[$bit\]"] ne "NULL"} {incr bit} {
  set bterm [$block findBTerm "tx_in\[$bit\]"]
  if {[pin_box $bterm] eq ""} {
    continue
  }
  set height [pin_middle $bterm y]
  if {$height <= $previous} {
    incr unmatched
    fail "tx_in\[$bit\] not north of bit [expr {$bit - 1}]"
  }
  set previous $height
}
if {!$unmatched} {
  pass "transmit and exchange pins matched west to east, transmit bits 0 to [expr {$bit - 1}] from south to north"
}

# Each echo stream stands below its own partition.
set astray 0
foreach inst $groups {
  regexp {(\d+)$} [$inst getName] -> index
  foreach bterm [$block getBTerms] {
    if {[string match "echo${index}_*" [$bterm getName]] && ![over $bterm $inst]} {
      incr astray
      if {$astray <= 5} {
        fail "[$bterm getName] not below [$inst getName]"
      }
    }
  }
}
if {$astray} {
  fail "$astray echo pins not below their partitions"
} else {
  pass "echo pins of each stream below its partition"
}

# Clocks, resets and test controls, where the flow puts them
set positions {}
foreach name $controls {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [pin_box $bterm] eq ""} {
    fail "no placed port $name"
    continue
  }
  lappend positions [pin_middle $bterm x]
}
if {[llength $positions] == [llength $controls]} {
  set low  [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set west_macro "the west edge"
  set east_macro "the east edge"
  set west_edge [$die xMin]
  set east_edge [$die xMax]
  foreach memory $memories {
    set box [$memory getBBox]
    if {[$box xMax] <= $low && [$box xMax] >= $west_edge} {
      set west_edge [$box xMax]
      set west_macro [$memory getName]
    }
    if {[$box xMin] >= $high && [$box xMin] <= $east_edge} {
      set east_edge [$box xMin]
      set east_macro [$memory getName]
    }
  }
  pass [format "clocks, resets and test controls on the north edge from %.2f to %.2f um, between %s and %s" \
    [microns $low] [microns $high] $west_macro $east_macro]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Output of a cell with one signal input and one output (buffer, inverter,
# delay cell), or nothing
proc single_output {inst} {
  set inputs 0
  set outputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      incr inputs
    } elseif {[$pin isOutputSignal]} {
      lappend outputs $pin
    }
  }
  if {$inputs == 1 && [llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return ""
}

# Scan data pins, partition scan inputs and scan output ports that a net
# reaches, through buffers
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
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list partition $iterm]
      }
    } elseif {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {![$master isSequential] && [set output [single_output $inst]] ne ""} {
      lappend found {*}[scan_loads [$output getNet]]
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

# A chain runs either through top flip-flops or through one scan chain of a
# partition, whose length that partition's own check holds. Partition chain
# 4n+j must be chain j of the n-th partition, with its ports above it.
set partition_chains [expr {$group_count * 4}]
set stitched 0
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chain_count
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  set length 0
  set clocks {}
  set last ""
  set passed {}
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
      set end "a loop"
      break
    }
    set visited($object) 1
    if {$kind eq "partition"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      lappend passed "[$inst getName]/$pin"
      set root [clock_root [$inst findITerm clk_core]]
      if {$root ni $clocks} {
        lappend clocks $root
      }
      set last ""
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      continue
    }
    incr length
    set last $object
    set root [clock_root [$object findITerm CLK]]
    if {$root ni $clocks} {
      lappend clocks $root
    }
    set net [[$object findITerm Q] getNet]
  }
  incr stitched $length

  set label "chain $chain: $length top flip-flops"
  if {[llength $passed]} {
    append label " and [join $passed ,]"
  }
  append label ", clock [join $clocks ,], out to $end"
  set problems {}
  if {$end ne "scan_out\[$chain\]" || ($length == 0 && ![llength $passed])} {
    lappend problems "broken"
  }
  if {$length > $chain_limit} {
    lappend problems "over $chain_limit"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    lappend problems "not one clock"
  }
  if {$last ne "" && [string match $sync_first [$last getName]]} {
    lappend problems "ends on synchronizer stage [$last getName]"
  }
  if {$chain < $partition_chains} {
    set owner [lindex $groups [expr {$chain / 4}]]
    set expected "[$owner getName]/scan_in\[[expr {$chain % 4}]\]"
    if {$length || $passed ne [list $expected]} {
      lappend problems "not through $expected alone"
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {![over $in_port $owner] || ($out_port ne "NULL" && ![over $out_port $owner])} {
      lappend problems "ports not above [$owner getName]"
    }
  } elseif {[llength $passed]} {
    lappend problems "top chain runs through a partition"
  }
  if {[llength $problems]} {
    fail "$label ([join $problems {; }])"
  } else {
    pass $label
  }
}
if {$stitched != $scan_total} {
  fail "$stitched of $scan_total top scan flip-flops in chains"
} else {
  pass "all $scan_total top scan flip-flops in chains of at most $chain_limit, $chain_count chains with $partition_chains through partitions"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Reported only, because the 52% target is the partition's.

set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![string match *fill* [$master getName]] \
              && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "note: utilization %.2f%% (cells %.0f um2, partitions and macros %.0f um2, core %.0f um2), cells over the rest %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
if {$unplaced} {
  fail "$unplaced instances unplaced"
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
