// ============================================================================
// tx_pipe.sv  Transmit pattern pass-through, two clk_tx stages
// ============================================================================

module tx_pipe (
  input  logic        clk_tx,
  input  logic        rst_n,
  input  logic [95:0] tx_in,
  output logic [95:0] tx_out
);

  logic [95:0] tx_stage;

  // Two stages, west register then east register
  always_ff @(posedge clk_tx or negedge rst_n) begin
    if (!rst_n) begin
      tx_stage <= '0;
      tx_out   <= '0;
    end else begin
      tx_stage <= tx_in;
      tx_out   <= tx_stage;
    end
  end

endmodule
