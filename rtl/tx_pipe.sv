// ============================================================================
// tx_pipe.sv  Transmit pattern pass-through, two clk_tx stages
// ============================================================================

module tx_pipe (
  input  logic        clk_tx,
  input  logic        rst_n,
  input  logic [95:0] tx_in,
  output logic [95:0] tx_out
);

endmodule
