// ============================================================================
// apodize.sv  Weighted samples, one multiplier per channel and depth
// ============================================================================

module apodize
  import das_pkg::*;
(
  input  logic                                                     clk_core,
  input  logic                                                     scan_en,
  input  logic                                                     adv,

  // Stage S3
  input  logic [CHANNELS-1:0][DEPTHS_PER_READ-1:0][SAMPLE_W-1:0]   sample,
  input  logic [HALVES-1:0][DEPTHS_PER_READ-1:0][WEIGHT_W-1:0]     weight,

  // Stage S4
  output logic [CHANNELS-1:0][DEPTHS_PER_READ-1:0][PRODUCT_W-1:0]  product
);

  localparam int FULL_W = SAMPLE_W + WEIGHT_W;

  logic [HALVES-1:0] clk_half;

  // Clock gates
  for (genvar half = 0; half < HALVES; half++) begin : g_half
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (adv),
      .test_enable (scan_en),
      .gated_clk   (clk_half[half])
    );
  end

  // Multipliers
  // Signed sample times unsigned weight is exact in 24 bits.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    for (genvar depth = 0; depth < DEPTHS_PER_READ; depth++) begin : g_depth
      logic signed [FULL_W-1:0] multiplicand;
      logic signed [FULL_W-1:0] multiplier;
      logic signed [FULL_W-1:0] full;

      assign multiplicand = {{WEIGHT_W{sample[channel][depth][SAMPLE_W-1]}}, sample[channel][depth]};
      assign multiplier   = {{SAMPLE_W{1'b0}}, weight[channel / HALF_CHANNELS][depth]};
      assign full         = multiplicand * multiplier;

      always_ff @(posedge clk_half[channel / HALF_CHANNELS]) begin
        product[channel][depth] <= PRODUCT_W'(full >>> PRODUCT_SHIFT);
      end
    end
  end

endmodule
