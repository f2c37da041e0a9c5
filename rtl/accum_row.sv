// ============================================================================
// accum_row.sv  Accumulate row slots and drain chain
// ============================================================================

module accum_row
  import das_pkg::*;
(
  input  logic                                                     clk_core,
  input  logic                                                     rst_n,
  input  logic                                                     scan_en,
  input  logic                                                     adv,

  // Stages S3 and S4
  input  logic                                                     first,
  input  logic [CHANNELS-1:0][DEPTHS_PER_READ-1:0][PRODUCT_W-1:0]  product,

  // Row and drain chains
  input  logic [WORD_W-1:0]                                        row_in,
  input  logic [WORD_W-1:0]                                        drain_in,
  output logic [WORD_W-1:0]                                        row_out,
  output logic [WORD_W-1:0]                                        drain_out
);

  localparam int PAIRS = CHANNELS / 2;
  localparam int ROW_W = PARTIAL_W * DEPTHS_PER_READ;

  logic [PAIRS-1:0] clk_pair;
  logic [PAIRS-1:0] first_s4;

  // Clock gates and stage S4 first flag, one per slot pair
  // The flag is kept once per pair to hold its fanout to one pair's adders
  // and drain muxes.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (adv),
      .test_enable (scan_en),
      .gated_clk   (clk_pair[pair])
    );

    always_ff @(posedge clk_pair[pair] or negedge rst_n) begin
      if (!rst_n) begin
        first_s4[pair] <= 1'b0;
      end else begin
        first_s4[pair] <= first;
      end
    end
  end

  // Slots and drain registers, slot 0 at the west end
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [ROW_W-1:0] slot;
    logic [ROW_W-1:0] drain;
    logic [ROW_W-1:0] west_slot;
    logic [ROW_W-1:0] west_drain;
    logic [ROW_W-1:0] sum;

    if (channel == 0) begin : g_west
      assign west_slot  = row_in[ROW_W-1:0];
      assign west_drain = drain_in[ROW_W-1:0];
    end else begin : g_inner
      assign west_slot  = g_channel[channel-1].slot;
      assign west_drain = g_channel[channel-1].drain;
    end

    // Two independent 24-bit sums, depth 2P+1 in the upper half
    // The first flag selects after the adder to keep its buffer tree off the
    // carry path.
    for (genvar depth = 0; depth < DEPTHS_PER_READ; depth++) begin : g_depth
      logic [PARTIAL_W-1:0] addend;
      logic [PARTIAL_W-1:0] total;

      assign addend = {{(PARTIAL_W-PRODUCT_W){product[channel][depth][PRODUCT_W-1]}}, product[channel][depth]};
      assign total  = west_slot[depth*PARTIAL_W +: PARTIAL_W] + addend;
      assign sum[depth*PARTIAL_W +: PARTIAL_W] = first_s4[channel / 2] ? addend : total;
    end

    // A phase-0 advance loads the finished columns into the drain chain.
    always_ff @(posedge clk_pair[channel / 2]) begin
      slot  <= sum;
      drain <= first_s4[channel / 2] ? west_slot : west_drain;
    end
  end

  // Depth 2P+1 bits stay zero with one depth per read
  assign row_out   = WORD_W'(g_channel[CHANNELS-1].slot);
  assign drain_out = WORD_W'(g_channel[CHANNELS-1].drain);

endmodule
