# ============================================================================
# clock.tcl  Constraints and timing repair on the built clock tree
# ============================================================================

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/das_group/flow.sdc
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
