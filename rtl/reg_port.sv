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

endmodule
