// ============================================================================
// reg_port.sv  Register handshake, crossing into clk_core, register file
// ============================================================================

module reg_port
  import das_pkg::*;
(
  // Host side, clk_reg
  input  logic                          clk_reg,
  input  logic                          rst_reg_n,
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [REG_ADDR_W-1:0]         reg_addr,
  input  logic [REG_DATA_W-1:0]         reg_wdata,
  output logic                          reg_ack,
  output logic [REG_DATA_W-1:0]         reg_rdata,

  // Core side, clk_core
  input  logic                          clk_core,
  input  logic                          rst_core_n,

  // Configuration
  output logic [2:0]                    cfg_chip_count,
  output logic [1:0]                    cfg_chip_position,
  output logic [7:0]                    cfg_hop,
  output logic [11:0]                   cfg_quiet,
  output logic [15:0]                   cfg_aperture_base,
  output logic [15:0]                   cfg_aperture_slope,
  output logic [OFFSETS-1:0][INDEX_W-1:0]  cfg_start,
  output logic [OFFSETS-1:0][WEIGHT_W-1:0] cfg_apod,
  output logic [OFFSETS-1:0][3:0]       cfg_schedule,

  // Commands, one-cycle pulses
  output logic                          cmd_abort,
  output logic                          cmd_arm,

  // Status
  input  logic [5:0]                    status_live,
  input  logic                          config_locked,
  input  logic [31:0]                   window_cycles,
  input  logic [31:0]                   window_count,

  // Increment table access, served by delay_gen
  output logic                          table_req,
  output logic                          table_write,
  output logic [10:0]                   table_addr,
  output logic [31:0]                   table_wdata,
  input  logic                          table_ack,
  input  logic [31:0]                   table_rdata
);

  logic                  request;
  logic                  request_sync;
  logic                  hold_write;
  logic [REG_ADDR_W-1:0] hold_addr;
  logic [REG_DATA_W-1:0] hold_wdata;
  logic                  core_ack;
  logic                  core_ack_sync;
  logic                  ack_sync_rst_n;
  logic [REG_DATA_W-1:0] core_rdata;

  // Host handshake
  reg_handshake u_handshake (
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .hold_write    (hold_write),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .core_ack_sync (core_ack_sync),
    .core_rdata    (core_rdata)
  );

  // Request into clk_core
  sync_2ff u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Acknowledge into clk_reg
  // A core reset clears the synchronizer's first stage at once, so the
  // handshake never takes an acknowledge that the reset withdrew before the
  // first stage passed it on. The second stage is cleared by the clk_reg reset
  // alone and retimes the withdrawal, so the assertion of the core reset
  // reaches clk_reg state only through a synchronizer stage. The first stage's
  // input, the core's acknowledge, is low while the core is in reset, so the
  // release changes no state.
  assign ack_sync_rst_n = rst_reg_n & rst_core_n;

  sync_2ff_clear_first u_ack_sync (
    .clk         (clk_reg),
    .rst_n       (rst_reg_n),
    .first_rst_n (ack_sync_rst_n),
    .async_in    (core_ack),
    .sync_out    (core_ack_sync)
  );

  // Register file
  reg_file u_file (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .request_sync       (request_sync),
    .hold_write         (hold_write),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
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

endmodule
