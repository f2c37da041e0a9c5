# ============================================================================
# das_top_scan.sdc  Scan port budgets of the beamformer top
# ============================================================================

# Read after the mode's own SDC, which sets the clocks and the *_outside words.

# ----------------------------------------------------------------------------
# Chains by clock
# ----------------------------------------------------------------------------
# Chains 0 to 15 pass through the partitions and 16 to 25 hold the top's core
# registers, all on clk_core. Chain 26 is on clk_tx and chain 27 on clk_reg.
# The same budgets hold at the functional periods, so that the flow, which
# leaves scan_en free, repairs shift paths too.

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max 3.300 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.000 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.300 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.000 $core_scan_outputs

set_input_delay  {*}$tx_outside -max 3.000 [get_ports {scan_in[26]}]
set_input_delay  {*}$tx_outside -min 0.000 [get_ports {scan_in[26]}]
set_output_delay {*}$tx_outside -max 3.000 [get_ports {scan_out[26]}]
set_output_delay {*}$tx_outside -min 0.000 [get_ports {scan_out[26]}]

set_input_delay  {*}$reg_outside -max 18.000 [get_ports {scan_in[27]}]
set_input_delay  {*}$reg_outside -min 0.000  [get_ports {scan_in[27]}]
set_output_delay {*}$reg_outside -max 18.000 [get_ports {scan_out[27]}]
set_output_delay {*}$reg_outside -min 0.000  [get_ports {scan_out[27]}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en and test_mode reach the registers of all three clocks, so they carry
# a delay against each. Both modes hold them by case analysis, and only the
# flow times them, with a short delay that leaves the buffer tree across the
# die most of the cycle.

set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$core_outside -max 1.000 $test_controls
set_input_delay {*}$core_outside -min 0.000 $test_controls
set_input_delay {*}$tx_outside   -max 1.000 $test_controls -add_delay
set_input_delay {*}$tx_outside   -min 0.000 $test_controls -add_delay
set_input_delay {*}$reg_outside  -max 1.000 $test_controls -add_delay
set_input_delay {*}$reg_outside  -min 0.000 $test_controls -add_delay
