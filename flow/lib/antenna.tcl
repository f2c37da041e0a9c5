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
#
# The router's model of a net's area differs a little from the GDS's: in
# release 1.4's partition the input of buffer wire6366 had a cumulative ratio
# of 199.99 on Metal2 by check_antennas and 200.5 in the GDS, which counts the
# cell's own Metal1. The repair's -ratio_margin lowers only the partial
# ratios, which this kit gives for the vias alone, and leaves the cumulative
# ratio of the metals at 200. antenna::use_margin makes every later
# repair_antennas of the session repair to the margin below both: it lowers
# each layer's cumulative ratio in the database's technology for the call,
# and sets it back after, so that the database keeps the kit's values and
# check_antennas still judges at the limits.

namespace eval antenna {
  # Diodes made in this session, and the pins that have a diode at them, by
  # their database id; kept when the file is read again
  variable count
  variable done
  if {![info exists count]} {
    set count 0
    set done [dict create]
  }
  # Percent below the technology's ratios that repair_antennas aims at
  variable margin 10
}

# Lower each layer's cumulative antenna ratio by the margin; returns what
# antenna::restore needs to set them back
proc antenna::tighten {} {
  variable margin
  set saved {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set ratio [$rule getCAR]
    if {$ratio > 0} {
      lappend saved $rule $ratio
      $rule setCAR [expr {$ratio * (1.0 - $margin / 100.0)}]
    }
  }
  return $saved
}

proc antenna::restore {saved} {
  foreach {rule ratio} $saved {
    $rule setCAR $ratio
  }
}

proc antenna::use_margin {} {
  if {[info commands ::antenna::repair_to_limit] ne ""} {
    return
  }
  rename ::repair_antennas ::antenna::repair_to_limit
  proc ::repair_antennas {args} {
    if {"-ratio_margin" ni $args} {
      set args [linsert $args 0 -ratio_margin $::antenna::margin]
    }
    set saved [antenna::tighten]
    try {
      return [::antenna::repair_to_limit {*}$args]
    } finally {
      antenna::restore $saved
    }
  }
  puts "antenna: repair_antennas aims $::antenna::margin% below the limits"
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
