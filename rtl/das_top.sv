// ============================================================================
// das_top.sv  Beamformer top level: four groups, delay, exchange, sync
// ============================================================================

module das_top
  import das_pkg::*;
(
  // Clocks and resets
  input  logic                  clk_core,
  input  logic                  clk_tx,
  input  logic                  clk_reg,
  input  logic                  rst_core_n,
  input  logic                  rst_tx_n,
  input  logic                  rst_reg_n,

  // Echo streams, one per group
  input  logic [ECHO_W-1:0]     echo0_data,
  input  logic                  echo0_valid,
  output logic                  echo0_ready,
  input  logic [ECHO_W-1:0]     echo1_data,
  input  logic                  echo1_valid,
  output logic                  echo1_ready,
  input  logic [ECHO_W-1:0]     echo2_data,
  input  logic                  echo2_valid,
  output logic                  echo2_ready,
  input  logic [ECHO_W-1:0]     echo3_data,
  input  logic                  echo3_valid,
  output logic                  echo3_ready,

  // Exchange with the left and right chips
  input  logic [WORD_W-1:0]     exch_in_data,
  input  logic                  exch_in_valid,
  output logic                  exch_in_ready,
  output logic [WORD_W-1:0]     exch_out_data,
  output logic                  exch_out_valid,
  input  logic                  exch_out_ready,

  // Finished columns
  output logic [WORD_W-1:0]     beam_data,
  output logic                  beam_valid,
  input  logic                  beam_ready,

  // Transmit sync chain
  input  logic                  sync_tx_req,
  output logic                  sync_tx_go,
  input  logic                  sync_done_in,
  output logic                  sync_done_out,
  input  logic                  sync_go_in,
  output logic                  sync_go_out,

  // Transmit pattern pass-through
  input  logic [95:0]           tx_in,
  output logic [95:0]           tx_out,

  // Register port
  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // Scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
