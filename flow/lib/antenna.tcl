# ============================================================================
# antenna.tcl  Antenna diodes at hardened blocks and ports
# ============================================================================
# OpenROAD's checker sees a macro's inputs by the antenna values of its LEF,
# and a partition's abstract carries none. In the GDS, the metal and gates
# inside a macro or a partition add to a net's ratio, and a driver or diode
# protects a gate only from the metal layer on which it joins the net. So a
# net across a block's edge can break the rule in the GDS while the flow's
# check passes, and a new route moves the fault to other nets. These
# procedures put an sg13g2_antennanp beside every such pin and gate before
# global routing; global_connect and detailed_placement then legalize them.
#
# Each procedure returns the number of diodes it added. The diodes of each
# kind carry their own name prefix, so that the layout and the reports tell
# them from the repair's ANTENNA_ cells.

namespace eval antenna {
  variable count 0
  # Pins that have a diode at them, by their database id
  variable done [dict create]
}

proc antenna::master {} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} {
    error "antenna: no sg13g2_antennanp"
  }
  return $diode
}

# One diode on net, placed at x y (dbu) for the legalizer to move to a site
proc antenna::add {net x y prefix} {
  variable count
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [antenna::master] "${prefix}_$count"]
  if {$inst eq "NULL"} {
    error "antenna: could not create ${prefix}_$count"
  }
  incr count
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc antenna::signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc antenna::is_block {inst} {
  return [[$inst getMaster] isBlock]
}

proc antenna::is_diode {inst} {
  return [string match *antenna* [[$inst getMaster] getName]]
}

# A net whose only driver is a tie cell. Each tie holds one pin and lies
# beside it (the flow's repair_tie_fanout), and its drain is the diode that
# joins the net on the pin's own layer.
proc antenna::tied {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [string match *tie* [[[$pin getInst] getMaster] getName]]
    }
  }
  return 0
}

# A diode beside a gate's pin: right of the cell at its bottom edge
proc antenna::beside_gate {net pin prefix} {
  set box [[$pin getInst] getBBox]
  antenna::add $net [$box xMax] [$box yMin] $prefix
}

# A diode at a pin itself; the legalizer puts it on the nearest free site
proc antenna::at_pin {net pin prefix} {
  variable done
  if {[dict exists $done [$pin getId]]} {
    return 0
  }
  dict set done [$pin getId] 1
  lassign [$pin getAvgXY] ok x y
  if {!$ok} {
    error "antenna: pin [[$pin getInst] getName]/[[$pin getMTerm] getName] has no shape"
  }
  antenna::add $net $x $y $prefix
  return 1
}

# Every signal input of the instances of master that a tie cell does not
# hold gets a diode at the pin
proc antenna::macro_inputs {master_name prefix} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || ![antenna::signal $net] || [antenna::tied $net]} {
        continue
      }
      incr added [antenna::at_pin $net $pin $prefix]
    }
  }
  return $added
}

# Every input port gets a diode at its pin, inside the core, and every
# standard cell that the port drives gets one beside it; a macro that the
# port drives gets one at its pin
proc antenna::port_inputs {prefix} {
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || ![antenna::signal $net]} {
      continue
    }
    set loads [$net getITerms]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    antenna::add $net $x $y $prefix
    incr added
    foreach load $loads {
      if {![$load isInputSignal] || [antenna::is_diode [$load getInst]]} {
        continue
      }
      if {[antenna::is_block [$load getInst]]} {
        incr added [antenna::at_pin $net $load $prefix]
      } else {
        antenna::beside_gate $net $load $prefix
        incr added
      }
    }
  }
  return $added
}
