// ============================================================================
// reset_xcheck_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic clk_tx     = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tx_n   = 1'b0;
  logic rst_reg_n  = 1'b0;

  always #4.3475 clk_core = ~clk_core;
  always #3.333  clk_tx   = ~clk_tx;
  always #20.0   clk_reg  = ~clk_reg;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Every data input is left unknown, and every valid, ready and request input is low
  logic        echo0_ready;
  logic        echo1_ready;
  logic        echo2_ready;
  logic        echo3_ready;
  logic        exch_in_ready;
  logic [47:0] exch_out_data;
  logic        exch_out_valid;
  logic [47:0] beam_data;
  logic        beam_valid;
  logic        sync_tx_go;
  logic        sync_done_out;
  logic        sync_go_out;
  logic [95:0] tx_out;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [27:0] scan_out;

  das_top dut (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_reg_n      (rst_reg_n),
    .echo0_data     ({128{1'bx}}),
    .echo0_valid    (1'b0),
    .echo0_ready    (echo0_ready),
    .echo1_data     ({128{1'bx}}),
    .echo1_valid    (1'b0),
    .echo1_ready    (echo1_ready),
    .echo2_data     ({128{1'bx}}),
    .echo2_valid    (1'b0),
    .echo2_ready    (echo2_ready),
    .echo3_data     ({128{1'bx}}),
    .echo3_valid    (1'b0),
    .echo3_ready    (echo3_ready),
    .exch_in_data   ({48{1'bx}}),
    .exch_in_valid  (1'b0),
    .exch_in_ready  (exch_in_ready),
    .exch_out_data  (exch_out_data),
    .exch_out_valid (exch_out_valid),
    .exch_out_ready (1'b0),
    .beam_data      (beam_data),
    .beam_valid     (beam_valid),
    .beam_ready     (1'b0),
    .sync_tx_req    (1'b0),
    .sync_tx_go     (sync_tx_go),
    .sync_done_in   (1'b0),
    .sync_done_out  (sync_done_out),
    .sync_go_in     (1'b0),
    .sync_go_out    (sync_go_out),
    .tx_in          ({96{1'bx}}),
    .tx_out         (tx_out),
    .reg_req        (1'b0),
    .reg_ack        (reg_ack),
    .reg_write      (1'bx),
    .reg_addr       ({13{1'bx}}),
    .reg_wdata      ({32{1'bx}}),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({28{1'bx}}),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checker
  // ==========================================================================

  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{
    "echo0_ready", "echo1_ready", "echo2_ready", "echo3_ready", "exch_in_ready",
    "exch_out_valid", "beam_valid", "sync_tx_go", "sync_done_out", "sync_go_out", "reg_ack"
  };

  logic [OUTPUTS-1:0] control;

  assign control = {reg_ack, sync_go_out, sync_done_out, sync_tx_go, beam_valid, exch_out_valid,
                    exch_in_ready, echo3_ready, echo2_ready, echo1_ready, echo0_ready};

  bit checking = 1'b0;
  int samples  = 0;
  int unknown  = 0;
  int first_ns [OUTPUTS];
  int count    [OUTPUTS];

  task automatic sample_outputs();
    if (checking) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (count[i] == 0) begin
            first_ns[i] = int'($realtime);
          end
          count[i]++;
          unknown++;
        end
      end
    end
  endtask

  // Sampled just before each rising edge of the output clocks
  always @(negedge clk_core) sample_outputs();
  always @(negedge clk_reg)  sample_outputs();

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      count[i] = 0;
      first_ns[i] = 0;
    end

    // All three resets applied together with every clock running
    #400;

    // Released at unrelated times
    #3.1  rst_core_n = 1'b1;
    #11.7 rst_tx_n   = 1'b1;
    #23.9 rst_reg_n  = 1'b1;

    // Checked once the reset synchronizers have let go
    #200;
    checking = 1'b1;
    #10000;
    $display("reset_xcheck: all resets released, %0d samples, %0d unknown", samples, unknown);

    // Each domain reset alone
    #7.3  rst_core_n = 1'b0;
    #97.1 rst_core_n = 1'b1;
    #3000;
    #2.2  rst_tx_n   = 1'b0;
    #61.3 rst_tx_n   = 1'b1;
    #3000;
    #5.9  rst_reg_n  = 1'b0;
    #131.0 rst_reg_n = 1'b1;
    #3000;

    for (int i = 0; i < OUTPUTS; i++) begin
      if (count[i] > 0) begin
        $display("reset_xcheck: %s unknown in %0d samples, first at %0d ns", names[i], count[i], first_ns[i]);
      end
    end
    if (samples > 0 && unknown == 0) begin
      $display("reset_xcheck: %0d samples of %0d control outputs, none unknown", samples, OUTPUTS);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
