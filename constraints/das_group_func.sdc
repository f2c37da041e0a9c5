# ============================================================================
# das_group_func.sdc  Functional-mode constraints of the channel group
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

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
# Echo stream, south edge
# ----------------------------------------------------------------------------
# The top wires these ports to its own echo pins a few microns away and
# registers nothing on the way. Its port budget is 3.3 ns from its own mean
# register. On the way to and from the partition pin the top adds its input or
# output buffer (with a hold buffer where it needs one) and the on-chip
# variation of its clock tree, which the partition does not see: 0.56 ns at
# the slow corner on echo_valid in release 1.5's kit-update build (flat timing
# against the partition alone). The partition keeps 4.0 ns, the top's 3.3 ns
# and 0.7 ns for that share. The words are registered at the partition edge.

set echo_inputs  [get_ports {echo_data[*] echo_valid}]
set echo_outputs [get_ports echo_ready]

set_input_delay  {*}$outside -max 4.000 $echo_inputs
set_input_delay  {*}$outside -min 0.000 $echo_inputs
set_output_delay {*}$outside -max 4.000 $echo_outputs
set_output_delay {*}$outside -min 0.000 $echo_outputs

# ----------------------------------------------------------------------------
# Broadcast, advance, reset and capture done, north edge
# ----------------------------------------------------------------------------
# These leave or enter top registers up to 2.2 mm away (group 0 from the delay
# generator). The top takes 5.0 ns of the 8.434 ns left after uncertainty for
# its clock-to-output and about 2.2 mm of repeated wire (near 1.5 ns at the
# slow corner), and the partition keeps 3.43 ns to or from its north-edge
# registers. The early arrival is one clock-to-output at the fast corner.

set north_inputs  [get_ports {bc_* advance rst_n}]
set north_outputs [get_ports capture_done]

set_input_delay  {*}$outside -max 5.000 $north_inputs
set_input_delay  {*}$outside -min 0.300 $north_inputs
set_output_delay {*}$outside -max 5.000 $north_outputs
set_output_delay {*}$outside -min 0.000 $north_outputs

# ----------------------------------------------------------------------------
# Row and drain chains, west and east edges
# ----------------------------------------------------------------------------
# Each hop runs from slot 7 (or drain register 7) of the west copy over a
# channel of at most 40 um into the slot 0 adder (or drain register 0) of the
# east copy. The sender keeps 1.63 ns for its clock-to-output and the wire to
# its east pins, and the receiver 6.73 ns for the adder. The input and output
# delays add up to the 8.434 ns of the cycle plus 0.07 ns for the channel, so
# two abutted copies meet the cycle whenever each meets its own budget. The
# early arrival is one clock-to-output at the fast corner, and the sender must
# not arrive sooner than that.

set west_inputs  [get_ports {row_in[*] drain_in[*]}]
set east_outputs [get_ports {row_out[*] drain_out[*]}]

set_input_delay  {*}$outside -max 1.700 $west_inputs
set_input_delay  {*}$outside -min 0.150 $west_inputs
set_output_delay {*}$outside -max 6.800 $east_outputs
set_output_delay {*}$outside -min -0.150 $east_outputs
