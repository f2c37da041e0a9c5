// ============================================================================
// sample_select.sv  Bank select of each depth's sample
// ============================================================================

module sample_select
  import das_pkg::*;
(
  input  logic                                                     clk_core,
  input  logic                                                     rst_n,
  input  logic                                                     scan_en,
  input  logic                                                     adv,

  // Stage S1
  input  logic [DEPTHS_PER_READ-1:0]                               bank_odd,
  input  logic [DEPTHS_PER_READ-1:0][WEIGHT_W-1:0]                 weight,
  input  logic                                                     first,

  // Stage S2, macro outputs
  input  logic [ECHO_W-1:0]                                        even_word,
  input  logic [ECHO_W-1:0]                                        odd_word,

  // Stage S3
  output logic [CHANNELS-1:0][DEPTHS_PER_READ-1:0][SAMPLE_W-1:0]   sample,
  output logic [HALVES-1:0][DEPTHS_PER_READ-1:0][WEIGHT_W-1:0]     weight_s3,
  output logic                                                     first_s3
);

  logic                                      clk_control;
  logic [HALVES-1:0]                         clk_half;
  logic [HALVES-1:0][DEPTHS_PER_READ-1:0]    bank_odd_s2;
  logic [DEPTHS_PER_READ-1:0][WEIGHT_W-1:0]  weight_s2;
  logic                                      first_s2;

  // Clock gates
  clock_gate u_gate_control (
    .clk         (clk_core),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (adv),
      .test_enable (scan_en),
      .gated_clk   (clk_half[half])
    );
  end

  // Stage S2 and S3 control
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      first_s2 <= 1'b0;
      first_s3 <= 1'b0;
    end else begin
      first_s2 <= first;
      first_s3 <= first_s2;
    end
  end

  always_ff @(posedge clk_control) begin
    weight_s2 <= weight;
  end

  // Stage S2 bank select and S3 weights, one copy per macro pair
  for (genvar half = 0; half < HALVES; half++) begin : g_select
    always_ff @(posedge clk_half[half]) begin
      bank_odd_s2[half] <= bank_odd;
      weight_s3[half]   <= weight_s2;
    end
  end

  // Stage S3 samples
  // Only the bank mux may sit here, because the macro output arrives late in
  // the cycle.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    for (genvar depth = 0; depth < DEPTHS_PER_READ; depth++) begin : g_depth
      always_ff @(posedge clk_half[channel / HALF_CHANNELS]) begin
        if (bank_odd_s2[channel / HALF_CHANNELS][depth]) begin
          sample[channel][depth] <= odd_word[channel*SAMPLE_W +: SAMPLE_W];
        end else begin
          sample[channel][depth] <= even_word[channel*SAMPLE_W +: SAMPLE_W];
        end
      end
    end
  end

endmodule
