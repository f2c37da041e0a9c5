# ============================================================================
# scan_replace.tcl  Scan flip-flops in place of plain ones in the top
# ============================================================================

source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl

scan_replace

# The crossing constraints name synchronizer and payload flip-flops, which the
# swap has destroyed and created again under the same names. Their stale
# exceptions are taken out and the constraints read again, so that the SDC
# that the flow writes next names the new instances.
unset_path_exceptions -from [get_clocks clk_reg]
unset_path_exceptions -from [get_clocks clk_core]
unset_path_exceptions -to   [get_clocks clk_reg]
unset_path_exceptions -to   [get_clocks clk_core]
read_sdc $::env(PROJECT_ROOT)/flow/das_top/flow.sdc
