// ============================================================================
// group_broadcast.sv  North-edge advance, capture and broadcast registers
// ============================================================================

module group_broadcast
  import das_pkg::*;
(
  input  logic                                     clk_core,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // From the top
  input  logic                                     advance,
  input  logic                                     bc_capture,
  input  logic [INDEX_W-1:0]                       bc_index,
  input  logic                                     bc_inc,
  input  logic [WEIGHT_W-1:0]                      bc_weight_even,
  input  logic [WEIGHT_W-1:0]                      bc_weight_odd,
  input  logic                                     bc_read,
  input  logic                                     bc_first,

  // Stage S1
  output logic                                     adv,
  output logic                                     capture,
  output logic [MEM_ADDR_W:0]                      index,
  output logic [DEPTHS_PER_READ-1:0]               bank_odd,
  output logic [DEPTHS_PER_READ-1:0][WEIGHT_W-1:0] weight,
  output logic                                     read,
  output logic                                     first
);

  logic                     clk_stage;
  logic [1:0]               bc_bank_odd;
  logic [1:0][WEIGHT_W-1:0] bc_weight;

  // Enable and capture registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      adv     <= 1'b0;
      capture <= 1'b0;
    end else begin
      adv     <= advance;
      capture <= bc_capture;
    end
  end

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (clk_stage)
  );

  // Bank of each depth's sample
  // Depth 2P lies in the odd bank when s is odd. Depth 2P+1 (s + inc) lies
  // in the other bank exactly when inc is set.
  assign bc_bank_odd = {bc_index[0] ^ bc_inc, bc_index[0]};
  assign bc_weight   = {bc_weight_odd, bc_weight_even};

  // Stage S1 control
  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      read  <= 1'b0;
      first <= 1'b0;
    end else begin
      read  <= bc_read;
      first <= bc_first;
    end
  end

  // Stage S1 data
  // Index bit 10 is not kept because both bank addresses wrap in nine bits
  // and an index of 1,024 or more always comes with zero weight.
  always_ff @(posedge clk_stage) begin
    index    <= bc_index[MEM_ADDR_W:0];
    bank_odd <= bc_bank_odd[DEPTHS_PER_READ-1:0];
    weight   <= bc_weight[DEPTHS_PER_READ-1:0];
  end

endmodule
