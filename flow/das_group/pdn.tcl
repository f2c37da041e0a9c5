# ============================================================================
# pdn.tcl  Power grid of the channel group
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The macros' periphery and array supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Cell rails on Metal1 reach upright TopMetal1 straps through via stacks. The
# straps are the supply pins of the partition, which the top joins from its
# TopMetal2 straps.

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# Horizontal Metal5 straps cross the macros' upright Metal4 supply pins and
# meet the TopMetal1 straps above. A VDD strap every 20 um lands on the
# periphery pins, which cover only 38.8 um of the macro's height.

define_pdn_grid -name memories -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe  -grid memories -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00 -spacing 8.00
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
