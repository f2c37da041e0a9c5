# ============================================================================
# clock.tcl  Constraints and timing repair of the top on the built tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the constraints are read again before repair.
# The parasitics are estimated before the constraints are read, since the
# port budgets pick their reference register from the clock arrivals at that
# time, and again after, since a load that the constraints set is timed
# wrongly until then.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/das_top/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
