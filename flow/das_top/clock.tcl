# ============================================================================
# clock.tcl  Constraints and timing repair of the top on the built tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/das_top/flow.sdc
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
