# ============================================================================
# scan_replace.tcl  Scan flip-flops in place of plain ones
# ============================================================================

source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl

scan_replace
