# ============================================================================
# layer_rc.tcl  Wire resistance and capacitance for the estimates
# ============================================================================

set rc_file $::env(PLATFORM_DIR)/setRC.tcl
source $rc_file
set handle [open $rc_file]
set rc_text [read $handle]
close $handle

# The kit's file gives no values for TopMetal1 and TopMetal2, so placement,
# repair and the stage reports would take wires there as free of resistance
# and capacitance. A layer that the platform's file leaves out takes its
# values from the tech LEF.
set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
foreach name {TopMetal1 TopMetal2} {
  if {[regexp -- "-layer\\s+$name\\s" $rc_text]} {
    continue
  }
  set layer [$tech findLayer $name]
  set width [expr {double([$layer getWidth]) / $units}]
  set resistance [expr {[$layer getResistance] / $width / 1000.0}]
  set capacitance [expr {[$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]}]
  set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
  puts [format "layer_rc: %s %.4g kohm/um, %.4g pF/um" $name $resistance $capacitance]
}

# Metal5 in flow 1.1
# The platform gives Metal5 0.0857 fF/um, half of its neighbours' values.
# Fitted over the 15,005 routed nets of the flow 1.1 trial top
# (runs/top_flow_trial.rst) against the ECO round's extraction, which equals
# sign-off's, Metal5 carries 0.206 fF/um at the slow corner (maximum RC) and
# 0.162 fF/um at the fast corner, so long nets in the band were estimated at
# up to 2.5 times too little and lost 0.3 to 1.0 ns of setup once routed.
# The fit was made on the frozen kit, whose file gives Metal5 8.57431e-05
# pF/um. A platform that raises Metal5's capacitance, as the kit update does by
# 10%, raises the fitted values by the same ratio; on the frozen kit the ratio
# is exactly 1. The values are corner values already, so a script that scales
# the estimates by corner leaves the layers in layer_rc_corner_layers as they
# are. A session without the two corners takes the slow value.
set ::layer_rc_corner_layers {}
if {[info exists ::env(TOP_FLOW)] && $::env(TOP_FLOW) eq "1.1"} {
  set fitted_on 8.57431e-05
  set platform_metal5 ""
  foreach line [split $rc_text \n] {
    regexp -- {^\s*set_layer_rc\s+-layer\s+Metal5\s.*-capacitance\s+(\S+)} $line - platform_metal5
  }
  if {![string is double -strict $platform_metal5]} {
    error "layer_rc: no Metal5 capacitance in $rc_file"
  }
  set ratio [expr {$platform_metal5 / $fitted_on}]
  set metal5 [dict create slow [expr {2.06e-4 * $ratio}] fast [expr {1.62e-4 * $ratio}]]
  if {[sta::find_scene slow] ne "NULL" && [sta::find_scene fast] ne "NULL"} {
    dict for {corner capacitance} $metal5 {
      set_layer_rc -layer Metal5 -capacitance $capacitance -corner $corner
    }
    set ::layer_rc_corner_layers {Metal5}
  } else {
    set_layer_rc -layer Metal5 -capacitance [dict get $metal5 slow]
  }
  puts [format "layer_rc: Metal5 %.4g pF/um slow, %.4g pF/um fast (flow 1.1, platform ratio %.4g)" \
    [dict get $metal5 slow] [dict get $metal5 fast] $ratio]
}
