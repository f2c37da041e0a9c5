// ============================================================================
// das_group.sv  Channel-group partition: echo store and accumulate row
// ============================================================================

module das_group
  import das_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,

  // Echo stream, south edge
  input  logic [ECHO_W-1:0]     echo_data,
  input  logic                  echo_valid,
  output logic                  echo_ready,

  // Broadcast and advance, north edge
  input  logic [INDEX_W-1:0]    bc_index,
  input  logic                  bc_inc,
  input  logic [WEIGHT_W-1:0]   bc_weight_even,
  input  logic [WEIGHT_W-1:0]   bc_weight_odd,
  input  logic                  bc_read,
  input  logic                  bc_first,
  input  logic                  bc_capture,
  input  logic                  advance,
  output logic                  capture_done,

  // Row and drain chains, west to east
  input  logic [WORD_W-1:0]     row_in,
  input  logic [WORD_W-1:0]     drain_in,
  output logic [WORD_W-1:0]     row_out,
  output logic [WORD_W-1:0]     drain_out,

  // Scan, north edge
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [GROUP_CHAINS-1:0] scan_in,
  output logic [GROUP_CHAINS-1:0] scan_out
);

endmodule
