// ============================================================================
// reg_handshake.sv  Register port handshake on clk_reg
// ============================================================================

module reg_handshake
  import das_pkg::*;
(
  input  logic                  clk_reg,
  input  logic                  rst_reg_n,

  // Host port
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // Held request toward clk_core
  output logic                  request,
  output logic                  hold_write,
  output logic [REG_ADDR_W-1:0] hold_addr,
  output logic [REG_DATA_W-1:0] hold_wdata,

  // Acknowledge from clk_core
  input  logic                  core_ack_sync,
  input  logic [REG_DATA_W-1:0] core_rdata
);

  logic       req_port;
  logic [1:0] ack_primed;
  logic       start;
  logic       ack_rise;

  // Port register
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_port <= 1'b0;
    end else begin
      req_port <= reg_req;
    end
  end

  // The acknowledge synchronizer is cleared by this reset as well, so no request is taken
  // until it has filled with two true samples of the core's acknowledge.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      ack_primed <= 2'b00;
    end else begin
      ack_primed <= {ack_primed[0], 1'b1};
    end
  end

  assign start    = req_port & ~request & ~reg_ack & ~core_ack_sync & ack_primed[1];
  assign ack_rise = req_port & request & core_ack_sync & ~reg_ack;

  // Held request. No reset, so a reset of this domain never alters a request that the
  // core may still be serving.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Request and acknowledge. The request falls as its acknowledge rises, so an access that
  // has been acknowledged is never served again, also when a core reset withdraws the
  // synchronized acknowledge before reg_req falls. A core reset before that edge leaves the
  // request up, and the core serves it once more after the reset. A request that reg_req
  // leaves before its acknowledge falls once the core acknowledges.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (ack_rise || (!req_port && core_ack_sync)) begin
        request <= 1'b0;
      end

      if (ack_rise) begin
        reg_ack <= 1'b1;
      end else if (!req_port) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Read data, qualified by the rising acknowledge
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
    end else if (ack_rise) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
