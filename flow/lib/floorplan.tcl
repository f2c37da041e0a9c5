# ============================================================================
# floorplan.tcl  Procedures for pins, macros and keep-outs
# ============================================================================

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] \
               [microns [$box xMax]] [microns [$box yMax]]]
}

proc die_box {} {
  return [box_microns [[ord::get_db_block] getDieArea]]
}

proc core_box {} {
  return [box_microns [[ord::get_db_block] getCoreArea]]
}

# Snap a length to a grid, downwards or upwards
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of a bus port, least significant first
proc bus_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string first "$port\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "bus_bits: no bits of $port"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# One pin every pitch along a side of the die, from start (um along the edge)
proc edge_pins {side layer names start pitch} {
  lassign [die_box] left bottom right top
  set position $start
  foreach name $names {
    switch $side {
      north { set location [list $position $top] }
      south { set location [list $position $bottom] }
      west  { set location [list $left $position] }
      east  { set location [list $right $position] }
      default { error "edge_pins: unknown side $side" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The one instance of a master whose name matches a pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Place a macro with its lower-left corner at x y (um), whatever its
# orientation, on the manufacturing grid, and fix it there.
proc place_fixed {inst x y orientation} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {round([dbu $x] / double($grid)) * $grid}]
  set y [expr {round([dbu $y] / double($grid)) * $grid}]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Cells that a set of output pins drive, up to a depth of cells, stopping at
# registers and macros
proc fan_out {outputs depth} {
  set found {}
  for {set level 0} {$level < $depth && [llength $outputs]} {incr level} {
    set next {}
    foreach output $outputs {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [info exists seen($inst)]} {
          continue
        }
        set seen($inst) 1
        lappend found $inst
        if {![[$inst getMaster] isSequential]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
              lappend next $pin
            }
          }
        }
      }
    }
    set outputs $next
  }
  return $found
}
