# ============================================================================
# pdn.tcl  Power grid of the top: band, partitions and macros
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Cell rails on Metal1 rise to TopMetal1 straps, which TopMetal2 straps cross
# over the whole die. TopMetal2 carries power only, and its straps are the
# block's supply pins.

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid top -layer TopMetal2 -width 5.00 -pitch 50.40 -offset 10.00
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# A partition brings its own grid up to TopMetal1 pins, which the top's
# TopMetal2 straps join where they cross.

define_pdn_grid -name groups -macro -cells das_group -voltage_domains CORE
add_pdn_connect -grid groups -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Band macros
# ----------------------------------------------------------------------------
# The memories' supply pins run upright on Metal4, VDD! in the lowest 39 um
# and VDDARRAY! above it, so Metal5 straps cross both at a pitch that puts at
# least two pairs over each, and rise to the TopMetal1 straps.

define_pdn_grid -name memories -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.20 -pitch 15.12 -offset 4.00
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
