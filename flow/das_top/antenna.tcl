# ============================================================================
# antenna.tcl  Antenna diodes at the partitions' pins
# ============================================================================

# The partition's abstract carries no antenna values, so a top net into a
# partition input, or out of a partition output into a top gate, can break
# the antenna rule inside the layout while the top's own check passes. Each
# such gate gets a diode beside it before global routing.

# The flow sources this file inside a procedure, so the variables that the
# procedure below reads are global.
global block diode count
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  error "antenna: no sg13g2_antennanp"
}

set count 0
proc add_diode {net x y} {
  global block diode count
  set inst [odb::dbInst_create $block $diode "partition_diode_$count"]
  incr count
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Nets whose every pin is a partition pin
proc partition_to_partition {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {![[[$pin getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "das_group"} {
    continue
  }
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Partition inputs. A chain net from one copy to the next crosses only
    # its channel on Metal3 and gets no diode, since the channel holds no
    # cells and the wire is too short to break the ratio.
    if {[$pin isInputSignal]} {
      if {[partition_to_partition $net]} {
        continue
      }
      lassign [$pin getAvgXY] ok x y
      add_diode $net $x $y
      continue
    }

    # Top gates that partition outputs drive
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && ![[$cell getMaster] isBlock]} {
        set box [$cell getBBox]
        add_diode $net [$box xMax] [$box yMin]
      }
    }
  }
}
puts "antenna: $count diodes at partition pins"

global_connect
detailed_placement
check_placement
