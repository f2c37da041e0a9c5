# ============================================================================
# das_group_shift.sdc  Scan-shift constraints of the channel group
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.500 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flip-flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high for the whole scan session.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The timing views of the partition are written without input drivers,
# because write_timing_model would count the driver into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.025 [all_outputs]

set outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The functional ports carry no test data while shifting. They keep the
# functional budgets, which the 50 ns cycle meets with room, so that every
# endpoint stays constrained.

set echo_inputs   [get_ports {echo_data[*] echo_valid}]
set north_inputs  [get_ports {bc_* advance rst_n}]
set west_inputs   [get_ports {row_in[*] drain_in[*]}]
set echo_outputs  [get_ports echo_ready]
set north_outputs [get_ports capture_done]
set east_outputs  [get_ports {row_out[*] drain_out[*]}]

set_input_delay  {*}$outside -max 4.000 $echo_inputs
set_input_delay  {*}$outside -min 0.000 $echo_inputs
set_input_delay  {*}$outside -max 5.000 $north_inputs
set_input_delay  {*}$outside -min 0.300 $north_inputs
set_input_delay  {*}$outside -max 1.700 $west_inputs
set_input_delay  {*}$outside -min 0.150 $west_inputs
set_output_delay {*}$outside -max 4.000 $echo_outputs
set_output_delay {*}$outside -min 0.000 $echo_outputs
set_output_delay {*}$outside -max 5.000 $north_outputs
set_output_delay {*}$outside -min 0.000 $north_outputs
set_output_delay {*}$outside -max 6.800 $east_outputs
set_output_delay {*}$outside -min -0.150 $east_outputs
