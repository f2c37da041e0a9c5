// ============================================================================
// scan_flush_tb.sv  Scan flush and shift through every chain
// ============================================================================

`timescale 1ns/10ps

module scan_flush_tb;

  // CHAINS, MAX_LENGTH, LENGTHS and INVERTED of the traced netlist
  `include "scan_chains.svh"

  localparam real PERIOD = 50.0;
  localparam int  FLUSH  = MAX_LENGTH + 8;
  localparam int  RANDOM = MAX_LENGTH;
  localparam int  CYCLES = FLUSH + RANDOM + MAX_LENGTH;

  // The first rising edge comes before the first drive and shifts in an
  // unknown bit, which keeps the chains unknown until the flush arrives.
  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] history [CYCLES];
  int                arrival     [CHAINS];
  int                errors      [CHAINS];
  int                first_error [CHAINS];
  int                seed = 1;
  int                state;
  int                failed = 0;

  scan_flush_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  function automatic int chain_length(input int chain);
    return int'(LENGTHS[16*chain +: 16]);
  endfunction

  // Shift, sampled and driven at the falling edge
  initial begin
    void'($value$plusargs("seed=%d", seed));
    state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      arrival[chain] = -1;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int   length;
        logic expected;
        length = chain_length(chain);
        if (length == 0) begin
          continue;
        end
        // Every flip-flop starts unknown and no reset is applied, so the
        // first known bit at the output is the first bit shifted in.
        if (arrival[chain] < 0 && scan_out[chain] !== 1'bx) begin
          arrival[chain] = cycle;
        end
        if (cycle >= length) begin
          expected = history[cycle - length][chain] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
      end

      // Flush pattern 0011, random bits, then the flush pattern again
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= FLUSH && cycle < FLUSH + RANDOM) begin
          history[cycle][chain] = $random(state) & 1;
        end else begin
          history[cycle][chain] = (cycle % 4) >= 2;
        end
      end
      scan_in = history[cycle];
    end

    // Result of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = chain_length(chain);
      if (length == 0) begin
        $display("shift chain %0d: FAIL not simulated, the trace found no chain", chain);
        failed++;
      end else if (arrival[chain] < 0) begin
        $display("shift chain %0d: FAIL length %0d, no known bit arrived in %0d clocks",
                 chain, length, CYCLES);
        failed++;
      end else if (arrival[chain] != length || errors[chain] != 0) begin
        $display("shift chain %0d: FAIL length %0d, first bit after %0d clocks, %0d wrong bits from cycle %0d",
                 chain, length, arrival[chain], errors[chain], first_error[chain]);
        failed++;
      end else begin
        $display("shift chain %0d: PASS length %0d, first bit after %0d clocks, %0d bits checked",
                 chain, length, arrival[chain], CYCLES - length);
      end
    end
    $display("shift: %0d of %0d chains failed, %0d clocks, seed %0d", failed, CHAINS, CYCLES, seed);
    $finish;
  end

endmodule
