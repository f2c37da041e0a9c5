# ============================================================================
# das_top_func.sdc  Functional-mode constraints of the beamformer top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 8.695  [get_ports clk_core]
create_clock -name clk_tx   -period 6.666  [get_ports clk_tx]
create_clock -name clk_reg  -period 40.000 [get_ports clk_reg]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.200 [get_clocks clk_tx]
set_clock_uncertainty -setup 1.200 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.050 [all_clocks]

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
# Test mode is off in functional operation, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The timing views of the top are written without input drivers, because
# write_timing_model would count the driver into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.025 [all_outputs]

set core_outside [at_mean_arrival clk_core]
set tx_outside   [at_mean_arrival clk_tx]
set reg_outside  [at_mean_arrival clk_reg]

# ----------------------------------------------------------------------------
# clk_core: echo streams, south edge
# ----------------------------------------------------------------------------

set echo_inputs  [get_ports {echo?_data[*] echo?_valid}]
set echo_outputs [get_ports {echo?_ready}]

set_input_delay  {*}$core_outside -max 3.300 $echo_inputs
set_input_delay  {*}$core_outside -min 0.000 $echo_inputs
set_output_delay {*}$core_outside -max 3.300 $echo_outputs
set_output_delay {*}$core_outside -min 0.000 $echo_outputs

# ----------------------------------------------------------------------------
# clk_core: beam port, north edge
# ----------------------------------------------------------------------------

set beam_inputs  [get_ports beam_ready]
set beam_outputs [get_ports {beam_data[*] beam_valid}]

set_input_delay  {*}$core_outside -max 3.300 $beam_inputs
set_input_delay  {*}$core_outside -min 0.000 $beam_inputs
set_output_delay {*}$core_outside -max 3.300 $beam_outputs
set_output_delay {*}$core_outside -min 0.000 $beam_outputs

# ----------------------------------------------------------------------------
# clk_core: exchange, west in and east out
# ----------------------------------------------------------------------------

set exchange_inputs  [get_ports {exch_in_data[*] exch_in_valid exch_out_ready}]
set exchange_outputs [get_ports {exch_out_data[*] exch_out_valid exch_in_ready}]

set_input_delay  {*}$core_outside -max 4.600 $exchange_inputs
set_input_delay  {*}$core_outside -min 0.000 $exchange_inputs
set_output_delay {*}$core_outside -max 4.600 $exchange_outputs
set_output_delay {*}$core_outside -min 0.000 $exchange_outputs

# ----------------------------------------------------------------------------
# clk_core: transmit sync chain, north edge
# ----------------------------------------------------------------------------

set sync_inputs  [get_ports {sync_tx_req sync_done_in sync_go_in}]
set sync_outputs [get_ports {sync_tx_go sync_done_out sync_go_out}]

set_input_delay  {*}$core_outside -max 4.600 $sync_inputs
set_input_delay  {*}$core_outside -min 0.000 $sync_inputs
set_output_delay {*}$core_outside -max 4.600 $sync_outputs
set_output_delay {*}$core_outside -min 0.000 $sync_outputs

# ----------------------------------------------------------------------------
# clk_tx: transmit pattern pass-through, west in and east out
# ----------------------------------------------------------------------------

set tx_inputs  [get_ports {tx_in[*]}]
set tx_outputs [get_ports {tx_out[*]}]

set_input_delay  {*}$tx_outside -max 3.000 $tx_inputs
set_input_delay  {*}$tx_outside -min 0.000 $tx_inputs
set_output_delay {*}$tx_outside -max 3.000 $tx_outputs
set_output_delay {*}$tx_outside -min 0.000 $tx_outputs

# ----------------------------------------------------------------------------
# clk_reg: register port, north edge
# ----------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_outside -max 18.000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.000  $reg_inputs
set_output_delay {*}$reg_outside -max 18.000 $reg_outputs
set_output_delay {*}$reg_outside -min 0.000  $reg_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set core_reset [get_ports rst_core_n]
set tx_reset   [get_ports rst_tx_n]
set reg_reset  [get_ports rst_reg_n]

# The reset ports are asserted asynchronously and reach only the clear pins of
# their domain's reset synchronizer, which releases them again. Each gets a
# bound of one period of its own clock instead of a port budget, and no hold
# check, because the release is retimed by the synchronizer.
set_max_delay 8.695  -ignore_clock_latency -from $core_reset
set_max_delay 6.666  -ignore_clock_latency -from $tx_reset
set_max_delay 40.000 -ignore_clock_latency -from $reg_reset
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Register port crossing between clk_reg and clk_core
# ----------------------------------------------------------------------------

set request_first [get_pins *u_request_sync.stage1*/D]
set ack_first     [get_pins *u_ack_sync.stage1*/D]
set reg_payload   [get_cells *u_handshake.hold_*]
set core_payload  [get_cells *u_file.core_rdata*]

# The request and the acknowledge each enter the first stage of a two-stage
# synchronizer. They are bounded by one core period, the shorter of the two
# clocks that they join, instead of being timed against unrelated edges, and
# their hold check is dropped because the synchronizer absorbs a late edge.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_reg]  -to $request_first
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to $ack_first
set_false_path -hold -from [get_clocks clk_reg]  -to $request_first
set_false_path -hold -from [get_clocks clk_core] -to $ack_first

# The held address, data and direction (and the core's read data) are loaded
# no later than the request (acknowledge) that qualifies them and stay stable
# until it has passed its synchronizer, at least one destination cycle later.
# One core period bounds their skew against the request, and their hold check
# is dropped because they never change while they are sampled.
set_max_delay 8.695 -ignore_clock_latency -from $reg_payload  -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from $core_payload -to [get_clocks clk_reg]
set_false_path -hold -from $reg_payload  -to [get_clocks clk_core]
set_false_path -hold -from $core_payload -to [get_clocks clk_reg]

# The core reset also clears the first stage of the acknowledge synchronizer,
# which is clocked by clk_reg. Its assertion there is asynchronous: the first
# stage may fall at any point of a clk_reg cycle, and the second stage, which
# only the clk_reg reset clears, retimes the fall as it retimes a falling
# acknowledge, so no other clk_reg register sees the assertion. Its release
# changes no state, because the first stage's input is low while the core is
# in reset. The path from the core reset synchronizer is therefore bounded by
# one core period instead of a recovery check against the unrelated clock,
# and has no removal check. In test mode the reset comes from the port, whose
# own bound covers it.
set ack_clear [get_pins *u_ack_sync.stage1*/RESET_B]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to $ack_clear
set_false_path -hold -from [get_clocks clk_core] -to $ack_clear
