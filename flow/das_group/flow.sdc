# ============================================================================
# flow.sdc  Constraints that the flow reads for the channel group
# ============================================================================

source $::env(PROJECT_ROOT)/constraints/das_group_func.sdc
source $::env(PROJECT_ROOT)/constraints/das_group_scan.sdc

# The flow leaves scan_en and test_mode free, so that placement and repair
# see the shift paths (hold after the tree) beside the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
