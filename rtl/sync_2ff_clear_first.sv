// ============================================================================
// sync_2ff_clear_first.sv  Two-stage synchronizer, first stage reset apart
// ============================================================================

// Two-stage synchronizer whose first stage has a reset of its own. A reset from
// another domain clears the first stage alone, and the second stage retimes
// the change into clk.
module sync_2ff_clear_first (
  input  logic clk,
  input  logic rst_n,
  input  logic first_rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge first_rst_n) begin
    if (!first_rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= async_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
