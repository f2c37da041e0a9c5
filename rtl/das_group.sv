// ============================================================================
// das_group.sv  Channel-group partition: echo store and accumulate row
// ============================================================================

module das_group
  import das_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,

  // Echo stream, south edge
  input  logic [ECHO_W-1:0]     echo_data,
  input  logic                  echo_valid,
  output logic                  echo_ready,

  // Broadcast and advance, north edge
  input  logic [INDEX_W-1:0]    bc_index,
  input  logic                  bc_inc,
  input  logic [WEIGHT_W-1:0]   bc_weight_even,
  input  logic [WEIGHT_W-1:0]   bc_weight_odd,
  input  logic                  bc_read,
  input  logic                  bc_first,
  input  logic                  bc_capture,
  input  logic                  advance,
  output logic                  capture_done,

  // Row and drain chains, west to east
  input  logic [WORD_W-1:0]     row_in,
  input  logic [WORD_W-1:0]     drain_in,
  output logic [WORD_W-1:0]     row_out,
  output logic [WORD_W-1:0]     drain_out,

  // Scan, north edge
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [GROUP_CHAINS-1:0] scan_in,
  output logic [GROUP_CHAINS-1:0] scan_out
);

  logic                                                     adv;
  logic                                                     capture;
  logic [MEM_ADDR_W:0]                                      index_s1;
  logic [DEPTHS_PER_READ-1:0]                               bank_odd_s1;
  logic [DEPTHS_PER_READ-1:0][WEIGHT_W-1:0]                 weight_s1;
  logic                                                     read_s1;
  logic                                                     first_s1;
  logic [ECHO_W-1:0]                                        even_word;
  logic [ECHO_W-1:0]                                        odd_word;
  logic [CHANNELS-1:0][DEPTHS_PER_READ-1:0][SAMPLE_W-1:0]   sample_s3;
  logic [HALVES-1:0][DEPTHS_PER_READ-1:0][WEIGHT_W-1:0]     weight_s3;
  logic                                                     first_s3;
  logic [CHANNELS-1:0][DEPTHS_PER_READ-1:0][PRODUCT_W-1:0]  product_s4;

  // North-edge registers, stage S1
  group_broadcast u_broadcast (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .bc_capture     (bc_capture),
    .bc_index       (bc_index),
    .bc_inc         (bc_inc),
    .bc_weight_even (bc_weight_even),
    .bc_weight_odd  (bc_weight_odd),
    .bc_read        (bc_read),
    .bc_first       (bc_first),
    .adv            (adv),
    .capture        (capture),
    .index          (index_s1),
    .bank_odd       (bank_odd_s1),
    .weight         (weight_s1),
    .read           (read_s1),
    .first          (first_s1)
  );

  // Echo capture and sample banks, stage S2
  echo_store u_echo_store (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .echo_data    (echo_data),
    .echo_valid   (echo_valid),
    .echo_ready   (echo_ready),
    .capture      (capture),
    .capture_done (capture_done),
    .adv          (adv),
    .read         (read_s1),
    .index        (index_s1),
    .even_word    (even_word),
    .odd_word     (odd_word)
  );

  // Sample select, stage S3
  sample_select u_select (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .adv       (adv),
    .bank_odd  (bank_odd_s1),
    .weight    (weight_s1),
    .first     (first_s1),
    .even_word (even_word),
    .odd_word  (odd_word),
    .sample    (sample_s3),
    .weight_s3 (weight_s3),
    .first_s3  (first_s3)
  );

  // Products, stage S4
  apodize u_apodize (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .adv      (adv),
    .sample   (sample_s3),
    .weight   (weight_s3),
    .product  (product_s4)
  );

  // Row and drain chain, stage S5
  accum_row u_row (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .adv       (adv),
    .first     (first_s3),
    .product   (product_s4),
    .row_in    (row_in),
    .drain_in  (drain_in),
    .row_out   (row_out),
    .drain_out (drain_out)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
