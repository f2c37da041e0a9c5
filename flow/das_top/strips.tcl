# ============================================================================
# strips.tcl  Repeaters of the side-strip nets, before global placement
# ============================================================================
# Flow 1.1 only (TOP_FLOW=1.1): top.mk names this file as the hook before
# global placement, which runs ahead of the flow's buffer removal.
#
# 144 nets join the band to a partition's side pins through the strips
# beside the partitions: 48 row_in bits into the west partition (pins on its
# west side, about y 1,501 to 1,560 um), and 48 row_out and 48 drain_out bits
# out of the east partition (pins on its east side). The band starts some
# 340 um above the pins. Left to the placer and the resizer, one-drive gates
# ended up driving these wires (2.97 ns slew in the clean-checkout build of
# commit 023f034, runs/top_strip_study.rst).
#
# Each net gets a chain of three repeaters placed by design in the strip:
# one beside the pin, one at the strip's head under the band and one midway,
# so no wire run exceeds the stated pitch, and the band logic is then placed
# against the strip's head. The repeaters are fixed and kept from the
# resizer (dont_touch), so their delay does not depend on later repair.
# Their nets stay open to the antenna repair and the resizer's buffering.

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

# The flow sources this file inside a procedure, so the variables that the
# procedures below read are global.
global block strip_master count taken
set block [ord::get_db_block]
set strip_master [[ord::get_db] findMaster sg13g2_buf_4]
# Largest wire run between two repeaters of a chain, um
set strip_pitch 200.0

# Partitions west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "das_group"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] != 4} {
  error "strips: [llength $partitions] partitions, 4 expected"
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set west_group [lindex $partitions 0]
set east_group [lindex $partitions end]
set band_bottom [[$west_group getBBox] yMax]
lassign [die_box] die_left - die_right -

# ----------------------------------------------------------------------------
# Legal slots in a strip
# ----------------------------------------------------------------------------
# Rows that lie wholly inside the strip between x_lo and x_hi; a slot is a
# site-aligned place for one repeater, taken row by row from the row nearest
# the target height. Slots leave one repeater's width free after each: packed
# one site apart, the 96 east repeaters beside the pins filled eight rows
# solid, and the first trial's global route overflowed there (42 gcell
# overflows, all but two in the east strip at y 1,550 to 1,650 um, with the
# chain nets pushed over the partition's edge).

proc strip_rows {x_lo x_hi} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x_lo && [$box xMax] <= $x_hi} {
      lappend rows $row
    }
  }
  return $rows
}

proc take_slots {rows target_y y_lo y_hi count master} {
  set candidates {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] >= $y_lo && [$box yMax] <= $y_hi} {
      lappend candidates [list [expr {abs([$box yMin] - $target_y)}] [$box yMin] $row]
    }
  }
  set width [$master getWidth]
  set slots {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 2]
    set box [$row getBBox]
    set site [$row getSpacing]
    set step [expr {2 * $width + $site}]
    for {set x [expr {[$box xMin] + $site}]} {$x + $width <= [$box xMax] - $site} {incr x $step} {
      if {[dict exists $::taken "$x,[$box yMin]"]} {
        continue
      }
      lappend slots [list $x [$box yMin] [$row getOrient]]
      if {[llength $slots] == $count} {
        return $slots
      }
    }
  }
  if {$count == 0} {
    return $slots
  }
  error "strips: room for [llength $slots] of $count repeaters near y [microns $target_y] um"
}

# One slot per pin, each in the free row nearest the pin's own height, so
# that the wires from the pins to the first repeaters run straight across.
# Packed into the rows at the pins' middle instead, the 96 east wires ran up
# and down to them and overflowed the strip's vertical tracks.
proc aligned_slots {rows pins y_lo y_hi master} {
  set free {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] >= $y_lo && [$box yMax] <= $y_hi} {
      dict set free $row [take_slots [list $row] [$box yMin] $y_lo $y_hi 0 $master]
    }
  }
  set slots {}
  foreach pin $pins {
    set target [expr {[pin_middle $pin] - [[$master getSite] getHeight] / 2}]
    set best ""
    dict for {row list} $free {
      if {![llength $list]} {
        continue
      }
      set distance [expr {abs([[$row getBBox] yMin] - $target)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "strips: no free slot beside [[$pin getMTerm] getName]"
    }
    set list [dict get $free $best]
    lappend slots [lindex $list 0]
    dict set free $best [lrange $list 1 end]
  }
  return $slots
}

# Bits in pin order south to north, each slot list in the same order
proc by_height {slots} {
  return [lsort -integer -index 1 $slots]
}

set count 0
set taken [dict create]
proc add_repeater {master input x y orient} {
  global block count taken
  dict set taken "$x,$y" 1
  set name "strip_rep_$count"
  incr count
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [list $inst $output]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The pins of a side span some 60 um of height; the levels stand at the pins'
# middle, under the band and midway, each level's rows nearest its height.

proc pin_middle {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc strip_pins {partition side pattern} {
  set pins {}
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp $pattern $name] || $net eq "NULL"} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend pins [list [pin_middle $iterm] $iterm]
  }
  return [lmap entry [lsort -integer -index 0 $pins] {lindex $entry 1}]
}

set report {}
foreach side {west east} partition [list $west_group $east_group] \
        pattern {{^row_in\[} {^(row_out|drain_out)\[}} {
  set pins [strip_pins $partition $side $pattern]
  if {![llength $pins]} {
    error "strips: no strip pins on the $side partition"
  }
  if {$side eq "west"} {
    set rows [strip_rows [dbu $die_left] [[$partition getBBox] xMin]]
  } else {
    set rows [strip_rows [[$partition getBBox] xMax] [dbu $die_right]]
  }
  set pin_y [expr {([pin_middle [lindex $pins 0]] + [pin_middle [lindex $pins end]]) / 2}]
  set run [expr {[microns $band_bottom] - [microns $pin_y]}]
  set levels [expr {int(ceil($run / $strip_pitch)) + 1}]
  set total [llength $pins]
  # Level 0 beside the pins, the last under the band, the rest evenly between
  set level_slots {}
  for {set level 0} {$level < $levels} {incr level} {
    set target [expr {round($pin_y + ($band_bottom - $pin_y) * double($level) / ($levels - 1))}]
    if {$level == $levels - 1} {
      set target [expr {$band_bottom - [dbu 3.78] * 4}]
    }
    # Each level takes rows between the levels around it.
    set span [expr {($band_bottom - $pin_y) / ($levels - 1) / 2}]
    set y_lo [expr {$level == 0 ? $pin_y - [dbu 80] : $target - $span}]
    set y_hi [expr {$level == $levels - 1 ? $band_bottom : $target + $span}]
    if {$level == 0} {
      set first [pin_middle [lindex $pins 0]]
      set last [pin_middle [lindex $pins end]]
      lappend level_slots [aligned_slots $rows $pins [expr {$first - [dbu 20]}] \
        [expr {$last + [dbu 20]}] $strip_master]
    } else {
      lappend level_slots [by_height [take_slots $rows $target $y_lo $y_hi $total $strip_master]]
    }
  }

  set bit 0
  foreach pin $pins {
    set net [$pin getNet]
    set name [[$pin getMTerm] getName]
    set chain {}
    if {[$pin isOutputSignal]} {
      # Partition output: pin, level 0, ..., head, then the net's old loads
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $pin && [$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        error "strips: $name of the $side partition drives a top port"
      }
      set input $net
      foreach slots $level_slots {
        lassign [lindex $slots $bit] x y orient
        lassign [add_repeater $::strip_master $input $x $y $orient] inst input
        lappend chain $inst
      }
      foreach load $loads {
        $load disconnect
        $load connect $input
      }
    } else {
      # Partition input: driver, head, ..., level 0, pin; the driver's
      # other loads stay on its net.
      set input $net
      foreach slots [lreverse $level_slots] {
        lassign [lindex $slots $bit] x y orient
        lassign [add_repeater $::strip_master $input $x $y $orient] inst input
        lappend chain $inst
      }
      $pin disconnect
      $pin connect $input
    }
    lappend report [list $side $name [lmap inst $chain {$inst getName}]]
    incr bit
  }
  puts [format "strips: %s strip, %d nets, %d repeaters each, %.0f um from the pins' middle to the band" \
    $side $total $levels $run]
}

# The repeaters, by net, for the stage reports
set file [open $::env(REPORTS_DIR)/strip_repeaters.txt w]
puts $file "# side net repeaters (from the driver's side), written by flow/das_top/strips.tcl"
foreach entry $report {
  puts $file [join [list [lindex $entry 0] [lindex $entry 1] {*}[lindex $entry 2]] " "]
}
close $file
# Supply pins first: a later global_connect leaves dont_touch cells out.
global_connect
foreach inst [$block getInsts] {
  if {[string match strip_rep_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "strips: $count repeaters placed, FIRM and dont_touch"
