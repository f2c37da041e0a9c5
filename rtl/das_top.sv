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

  localparam int GROUP_SCAN = GROUPS * GROUP_CHAINS;

  // Synchronized resets
  logic                              core_rst_n;
  logic                              tx_rst_n;
  logic                              reg_rst_n;

  // Configuration and commands
  logic [2:0]                        cfg_chip_count;
  logic [1:0]                        cfg_chip_position;
  logic [7:0]                        cfg_hop;
  logic [11:0]                       cfg_quiet;
  logic [15:0]                       cfg_aperture_base;
  logic [15:0]                       cfg_aperture_slope;
  logic [PHASES-1:0][INDEX_W-1:0]    cfg_start;
  logic [PHASES-1:0][WEIGHT_W-1:0]   cfg_apod;
  logic [PHASES-1:0][3:0]            cfg_schedule;
  logic                              cmd_abort;
  logic                              cmd_arm;

  // Status
  logic [5:0]                        status_live;
  logic                              config_locked;
  logic [31:0]                       window_cycles;
  logic [31:0]                       window_count;

  // Increment table access
  logic                              table_req;
  logic                              table_write;
  logic [10:0]                       table_addr;
  logic [31:0]                       table_wdata;
  logic                              table_ack;
  logic [31:0]                       table_rdata;

  // Window control
  logic                              prepared;
  logic                              flush_done;
  logic                              window_end;
  logic                              word_seen;
  logic                              window_open;
  logic                              open_next;
  logic                              window_next;
  logic                              keep;

  // Broadcast and advance, north edge of the groups
  logic [INDEX_W-1:0]                bc_index;
  logic                              bc_inc;
  logic [WEIGHT_W-1:0]               bc_weight_even;
  logic [WEIGHT_W-1:0]               bc_weight_odd;
  logic                              bc_read;
  logic                              bc_first;
  logic                              bc_capture;
  logic                              advance;
  logic                              step;

  // Row and drain chains, west to east
  logic [GROUPS:0][WORD_W-1:0]       row;
  logic [GROUPS:1][WORD_W-1:0]       drain;
  logic [GROUPS-1:0]                 capture_done;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_tx_reset (
    .clk       (clk_tx),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  reg_port u_reg_port (
    .clk_reg            (clk_reg),
    .rst_reg_n          (reg_rst_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .cfg_chip_count     (cfg_chip_count),
    .cfg_chip_position  (cfg_chip_position),
    .cfg_hop            (cfg_hop),
    .cfg_quiet          (cfg_quiet),
    .cfg_aperture_base  (cfg_aperture_base),
    .cfg_aperture_slope (cfg_aperture_slope),
    .cfg_start          (cfg_start),
    .cfg_apod           (cfg_apod),
    .cfg_schedule       (cfg_schedule),
    .cmd_abort          (cmd_abort),
    .cmd_arm            (cmd_arm),
    .status_live        (status_live),
    .config_locked      (config_locked),
    .window_cycles      (window_cycles),
    .window_count       (window_count),
    .table_req          (table_req),
    .table_write        (table_write),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_ack          (table_ack),
    .table_rdata        (table_rdata)
  );

  // ==========================================================================
  // Window state and sync chain
  // ==========================================================================

  sync_agg u_sync_agg (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .cfg_chip_count    (cfg_chip_count),
    .cfg_chip_position (cfg_chip_position),
    .cfg_hop           (cfg_hop),
    .cfg_quiet         (cfg_quiet),
    .cmd_abort         (cmd_abort),
    .cmd_arm           (cmd_arm),
    .sync_tx_req       (sync_tx_req),
    .sync_tx_go        (sync_tx_go),
    .sync_done_in      (sync_done_in),
    .sync_done_out     (sync_done_out),
    .sync_go_in        (sync_go_in),
    .sync_go_out       (sync_go_out),
    .capture_done      (capture_done),
    .prepared          (prepared),
    .flush_done        (flush_done),
    .window_end        (window_end),
    .word_seen         (word_seen),
    .bc_capture        (bc_capture),
    .window_open       (window_open),
    .open_next         (open_next),
    .window_next       (window_next),
    .keep              (keep),
    .status_live       (status_live),
    .config_locked     (config_locked),
    .window_cycles     (window_cycles),
    .window_count      (window_count)
  );

  // ==========================================================================
  // Delay and apodization generator
  // ==========================================================================

  // The delay tables are read for the window while the echo is captured, from
  // the transmit pulse on.
  delay_gen u_delay_gen (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_start          (cfg_start),
    .cfg_apod           (cfg_apod),
    .cfg_aperture_base  (cfg_aperture_base),
    .cfg_aperture_slope (cfg_aperture_slope),
    .abort              (cmd_abort),
    .prepare            (sync_tx_go),
    .step               (step),
    .prepared           (prepared),
    .bc_index           (bc_index),
    .bc_inc             (bc_inc),
    .bc_weight_even     (bc_weight_even),
    .bc_weight_odd      (bc_weight_odd),
    .bc_read            (bc_read),
    .bc_first           (bc_first),
    .table_req          (table_req),
    .table_write        (table_write),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_ack          (table_ack),
    .table_rdata        (table_rdata)
  );

  // ==========================================================================
  // Exchange
  // ==========================================================================

  exchange u_exchange (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .abort          (cmd_abort),
    .window_open    (window_open),
    .open_next      (open_next),
    .window_next    (window_next),
    .keep           (keep),
    .flush_done     (flush_done),
    .window_end     (window_end),
    .word_seen      (word_seen),
    .cfg_schedule   (cfg_schedule),
    .advance        (advance),
    .step           (step),
    .row_in         (row[0]),
    .row_exit       (row[GROUPS]),
    .drain_exit     (drain[GROUPS]),
    .exch_in_data   (exch_in_data),
    .exch_in_valid  (exch_in_valid),
    .exch_in_ready  (exch_in_ready),
    .exch_out_data  (exch_out_data),
    .exch_out_valid (exch_out_valid),
    .exch_out_ready (exch_out_ready),
    .beam_data      (beam_data),
    .beam_valid     (beam_valid),
    .beam_ready     (beam_ready)
  );

  // ==========================================================================
  // Channel groups, west to east
  // ==========================================================================

  // Group 0's extra drain register loads the injection register at phase 0, so
  // its drain input carries nothing.
  das_group u_group0 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .echo_data      (echo0_data),
    .echo_valid     (echo0_valid),
    .echo_ready     (echo0_ready),
    .bc_index       (bc_index),
    .bc_inc         (bc_inc),
    .bc_weight_even (bc_weight_even),
    .bc_weight_odd  (bc_weight_odd),
    .bc_read        (bc_read),
    .bc_first       (bc_first),
    .bc_capture     (bc_capture),
    .advance        (advance),
    .capture_done   (capture_done[0]),
    .row_in         (row[0]),
    .drain_in       ('0),
    .row_out        (row[1]),
    .drain_out      (drain[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  das_group u_group1 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .echo_data      (echo1_data),
    .echo_valid     (echo1_valid),
    .echo_ready     (echo1_ready),
    .bc_index       (bc_index),
    .bc_inc         (bc_inc),
    .bc_weight_even (bc_weight_even),
    .bc_weight_odd  (bc_weight_odd),
    .bc_read        (bc_read),
    .bc_first       (bc_first),
    .bc_capture     (bc_capture),
    .advance        (advance),
    .capture_done   (capture_done[1]),
    .row_in         (row[1]),
    .drain_in       (drain[1]),
    .row_out        (row[2]),
    .drain_out      (drain[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  das_group u_group2 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .echo_data      (echo2_data),
    .echo_valid     (echo2_valid),
    .echo_ready     (echo2_ready),
    .bc_index       (bc_index),
    .bc_inc         (bc_inc),
    .bc_weight_even (bc_weight_even),
    .bc_weight_odd  (bc_weight_odd),
    .bc_read        (bc_read),
    .bc_first       (bc_first),
    .bc_capture     (bc_capture),
    .advance        (advance),
    .capture_done   (capture_done[2]),
    .row_in         (row[2]),
    .drain_in       (drain[2]),
    .row_out        (row[3]),
    .drain_out      (drain[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  das_group u_group3 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .echo_data      (echo3_data),
    .echo_valid     (echo3_valid),
    .echo_ready     (echo3_ready),
    .bc_index       (bc_index),
    .bc_inc         (bc_inc),
    .bc_weight_even (bc_weight_even),
    .bc_weight_odd  (bc_weight_odd),
    .bc_read        (bc_read),
    .bc_first       (bc_first),
    .bc_capture     (bc_capture),
    .advance        (advance),
    .capture_done   (capture_done[3]),
    .row_in         (row[3]),
    .drain_in       (drain[3]),
    .row_out        (row[4]),
    .drain_out      (drain[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The top's own chains are stitched by the scan flow.
  assign scan_out[SCAN_CHAINS-1:GROUP_SCAN] = '0;

  // ==========================================================================
  // Transmit pattern pass-through
  // ==========================================================================

  tx_pipe u_tx_pipe (
    .clk_tx (clk_tx),
    .rst_n  (tx_rst_n),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

endmodule
