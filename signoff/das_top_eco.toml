# ============================================================================
# das_top_eco.toml  Top level after the kit-update ECO
# ============================================================================
# Variant eco of signoff/das_top.toml: signoff run signoff/das_top.toml
# -D variant=eco

name = "das_top-eco"

# The frozen build that the ECO started from (-D frozen_build=FOLDER)
[vars]
frozen_build = "build/das_top"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The reference netlist is the frozen synthesis with the banned cells swapped
# by flow/eco/swap_banned.tcl, because the updated Liberty has no model of the
# cells that the frozen one holds.

[files]
synth = "build/das_top_eco/results/ihp-sg13g2/das_top/base/1_synth_swapped.v"
odb   = "build/das_top_eco/results/ihp-sg13g2/das_top/base/6_final.odb"
gds   = "build/das_top_eco/results/ihp-sg13g2/das_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Hardened partition after its own ECO, four copies
# ----------------------------------------------------------------------------
# Views written from the partition's ECO database, with the updated Liberty
# and extraction rules

[[macro]]
name   = "das_group"
lef    = "build/das_group_eco/views/das_group.lef"
gds    = "build/das_group_eco/results/ihp-sg13g2/das_group/base/6_final.gds"
lib    = { slow = "build/das_group_eco/views/das_group_slow.lib", typical = "build/das_group_eco/views/das_group_typ.lib", fast = "build/das_group_eco/views/das_group_fast.lib" }
report = "build/signoff/das_group-eco/report.json"

# ----------------------------------------------------------------------------
# Corners of the updated kit
# ----------------------------------------------------------------------------
# Liberty without the banned cells and extraction rules with the raised wire
# capacitance, both from make kit_update. Sign-off takes a corner's own rules
# as they are, without the maximum and minimum RC factors (1.12 and 0.88) that
# it puts on the kit's rules (the C_UNIT of its SPEF): the slow and fast
# corners read rules with those factors on top of the update's.

[[corner]]
name = "slow_1p08V_125C"
lib  = "build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx  = "build/kit_update/rcx_patterns_max.rules"

[[corner]]
name = "typ_1p20V_25C"
lib  = "build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx  = "build/kit_update/rcx_patterns_min.rules"

# ----------------------------------------------------------------------------
# Frozen build
# ----------------------------------------------------------------------------
# No key holds the macros alone: placement also counts every standard cell
# that the swap removes or that legalization moves.

[frozen]
start  = "$frozen_build/results/ihp-sg13g2/das_top/base/6_final.odb"
keep   = ["outline", "pins", "pin_order", "ports"]
reason = "the partitions and the band macros stay where the frozen floorplan put them, behind the frozen pins; the swap and the repair round replace, add and move standard cells and reroute their nets, so netlist, logic, placement, clock_tree and base_layers change by design"
