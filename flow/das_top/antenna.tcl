# ============================================================================
# antenna.tcl  Antenna diodes at the partitions' and the macros' pins
# ============================================================================
# The partition's abstract carries no antenna values, so a top net into a
# partition input, or out of a partition output into a top gate, can break
# the antenna rule inside the layout while the top's own check passes. Before
# global routing, each partition input that a top cell or a port drives gets
# a diode at its pin, each top gate that a partition output drives gets one
# beside it, and each signal input of a macro gets one at its pin
# (flow/lib/antenna.tcl).
#
# A chain net from one copy to the next has only partition pins. It gets no
# diode here, since the channel that it crosses holds no cells: the
# partition puts a diode at each of its own input pins and beside each gate
# that the pin drives (flow/das_group/antenna.tcl).

source $::env(PROJECT_ROOT)/flow/lib/antenna.tcl

# Nets whose every pin is a partition pin
proc partition_to_partition {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {![antenna::is_block [$pin getInst]]} {
      return 0
    }
  }
  return 1
}

set count 0
foreach partition [[ord::get_db_block] getInsts] {
  if {[[$partition getMaster] getName] ne "das_group"} {
    continue
  }
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {![antenna::signal $net]} {
      continue
    }

    # Partition inputs
    if {[$pin isInputSignal]} {
      if {![partition_to_partition $net]} {
        incr count [antenna::at_pin $net $pin partition_diode]
      }
      continue
    }

    # Top gates that partition outputs drive
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && ![antenna::is_block $cell] && ![antenna::is_diode $cell]} {
        antenna::beside_gate $net $load partition_diode
        incr count
      }
    }
  }
}
set macros [antenna::macro_inputs RM_IHPSG13_1P_512x64_c2_bm_bist macro_diode]
puts "antenna: $count diodes at partition pins, $macros at macro inputs"

global_connect
detailed_placement
check_placement

# The flow's repair after global routing aims below the limits
antenna::use_margin
