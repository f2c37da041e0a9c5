# ============================================================================
# flow.sdc  Constraints that the flow reads for the top
# ============================================================================

source $::env(PROJECT_ROOT)/constraints/das_top_func.sdc
source $::env(PROJECT_ROOT)/constraints/das_top_scan.sdc

# The flow leaves scan_en and test_mode free, so that placement and repair
# see the shift and reset-bypass paths (hold after the tree) beside the
# functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Each test control carries a delay against every clock, meant for that
# clock's own registers. Across clocks the flow would time it against
# unrelated edges and repair paths that no mode has, so those are left out.
set test_controls [get_ports {scan_en test_mode}]
foreach launch {clk_core clk_tx clk_reg} {
  foreach capture {clk_core clk_tx clk_reg} {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -through $test_controls -to [get_clocks $capture]
    }
  }
}
