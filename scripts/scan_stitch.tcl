# ============================================================================
# scan_stitch.tcl  Scan flip-flops and chains stitched by location
# ============================================================================

# Scan twin of each plain flip-flop of the kit
set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# First stage of the synchronizer wrappers (sync_2ff, reset_sync)
set ::sync_first_stage {*stage1*}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Replace every plain flip-flop by its scan twin under the same name and nets.
# SCD and SCE stay open until the chains are stitched, so that global
# placement neither pulls on the chains nor buffers the enable early. The
# swap runs before the power grid, which then connects the new cells' supplies.
proc scan_replace {} {
  set block [ord::get_db_block]
  set count 0

  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $plain]} {
      continue
    }
    set twin [[ord::get_db] findMaster [dict get $::scan_twins $plain]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[$iterm getNet] ne "NULL" && $type ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    incr count
  }

  puts "scan_replace: $count flip-flops replaced by scan flip-flops"
  return $count
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Driver of a net as {pin ITERM}, {port BTERM} or {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    }
    if {$kind ne "pin"} {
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

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Remove a net that nothing reads, and its driver if that drives nothing else
# (the tie cell and port buffer that held an unstitched scan output).
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net

  foreach inst $drivers {
    set inputs {}
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set busy 1
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$busy} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flip-flops {inst x y} in bands of one height across, starting at the north
# or south edge of the set, each band running the other way from the last.
proc serpentine {flops from_north band} {
  set heights [lmap flop $flops {lindex $flop 2}]
  set edge [expr {$from_north ? [tcl::mathfunc::max {*}$heights] : [tcl::mathfunc::min {*}$heights]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr {int(abs($edge - $y) / $band)}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list [expr {$index * 1.0e6 + $along}] $inst]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Stitch every scan flip-flop of one clock into the chains given as a list of
# {scan_in scan_out} port pairs, with SCE on the enable port. The flip-flops
# are split west to east into strips of equal count, one chain each. A chain
# runs south along the west half of its strip and north along the east half,
# in bands four rows high, so that both of its ports can sit on the north edge
# above it.
proc scan_stitch {clock_port enable_port chain_ports max_length {report ""}} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set units  [$block getDbUnitsPerMicron]
  set buffer [$db findMaster sg13g2_buf_2]
  set enable [[$block findBTerm $enable_port] getNet]
  set band   15.12

  set flops {}
  foreach inst [scan_flops] {
    if {[clock_root [$inst findITerm CLK]] ne $clock_port} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }

  set chains [llength $chain_ports]
  set total  [llength $flops]
  if {$total > $chains * $max_length} {
    error "scan_stitch: $total flip-flops on $clock_port exceed $chains chains of $max_length"
  }
  set flops [lsort -real -index 1 $flops]

  set lines {}
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $chain_ports $chain] in_port out_port
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set first [expr {$last + 1}]

    set middle [expr {[llength $strip] / 2}]
    set order [concat \
      [serpentine [lrange $strip 0 [expr {$middle - 1}]] 1 $band] \
      [serpentine [lrange $strip $middle end] 0 $band]]

    # The chain ends away from a synchronizer's first stage.
    while {[llength $order] > 1 && [string match $::sync_first_stage [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Serial data from the input port through every flip-flop
    set in_bterm [$block findBTerm $in_port]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $in_port]
      $in_bterm connect $previous
    }
    set position 0
    foreach inst $order {
      [$inst findITerm SCE] connect $enable
      set data [$inst findITerm SCD]
      if {[$data getNet] ne "NULL"} {
        $data disconnect
      }
      $data connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_${chain}_$position"]
        $output connect $previous
      }
      lappend lines "$chain $position [$inst getName]"
      incr position
    }

    # The output port leaves its tie cell and follows the last flip-flop
    # through a buffer of its own.
    set out_bterm [$block findBTerm $out_port]
    set held [$out_bterm getNet]
    $out_bterm disconnect
    remove_unread $held
    set out_net [odb::dbNet_create $block $out_port]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    }
    $out_bterm connect $out_net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $out_net
    set location [[lindex $order end] getLocation]
    $driver setLocation [lindex $location 0] [lindex $location 1]
    $driver setPlacementStatus PLACED

    puts "scan_stitch: chain $chain from $in_port to $out_port, [llength $order] flip-flops"
  }

  set open 0
  foreach inst [scan_flops] {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open} {
    error "scan_stitch: $open scan flip-flops are in no chain"
  }

  if {$report ne ""} {
    set file [open $report w]
    puts $file "# chain position instance"
    puts $file [join $lines "\n"]
    close $file
  }
  return $total
}
