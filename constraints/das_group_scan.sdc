# ============================================================================
# das_group_scan.sdc  Scan port budgets of the channel group
# ============================================================================

# Read after the mode's own SDC, which sets the clock and $outside.

# ----------------------------------------------------------------------------
# Scan ports, north edge
# ----------------------------------------------------------------------------
# The scan ports meet top pins or the top's scan registers in the band above
# the partition. The same budgets hold at the functional period, so that the
# flow, which leaves scan_en free, repairs shift paths too.

set scan_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 4.000 $scan_inputs
set_input_delay  {*}$outside -min 0.000 $scan_inputs
set_output_delay {*}$outside -max 4.000 $scan_outputs
set_output_delay {*}$outside -min 0.000 $scan_outputs
