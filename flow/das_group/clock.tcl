# ============================================================================
# clock.tcl  Constraints and timing repair on the built clock tree
# ============================================================================

# The branches south of the stack's top edge were led down the side channels
# before the tree was built (clock_taps.tcl), so the tree stays as built.

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before repair. Reading them defines the clock
# afresh, which makes it ideal until it is propagated again.
# The parasitics are estimated before the constraints are read, since the
# port budgets pick their reference register from the clock arrivals at that
# time, and again after, since a load that the constraints set is timed
# wrongly until then.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/das_group/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
