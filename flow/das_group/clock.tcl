# ============================================================================
# clock.tcl  Constraints and timing repair on the built clock tree
# ============================================================================

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before repair. Reading them defines the clock
# afresh, which makes it ideal until it is propagated again.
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
