// ============================================================================
// stream_sink.sv  Right neighbour or beam sink with word checks
// ============================================================================

module stream_sink
  import das_tb_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  input  logic        check,
  input  logic [47:0] data,
  input  logic        valid,
  output logic        ready
);

  logic [47:0] expected    [0:WORDS_MAX-1];
  int          accepted_at [0:WORDS_MAX-1];

  string       name          = "sink";
  int          errors        = 0;
  int          count         = 0;
  int          received      = 0;
  int          per_sweep     = 1;
  int          last_at       = 0;
  bit          open          = 1'b0;
  bit          ignoring      = 1'b0;
  bit          extra_shown   = 1'b0;
  bit          held          = 1'b0;
  logic [47:0] held_data     = '0;

  // Pace, and stalls started per 1,000 cycles
  bit          paced         = 1'b0;
  int          period_ps     = 8695;
  int          credit_ps     = 0;
  int          stall_rate    = 0;
  int          stall_longest = 1;
  int          stall_left    = 0;
  int          long_stall_at = -1;
  int          long_stall    = 0;
  int          next_stall_at = -1;
  int          next_stall    = 0;
  int unsigned seed          = 1;

  initial begin
    ready = 1'b0;
  end

  task automatic load(input string path, input int words_in_window, input int sweeps);
    if (words_in_window > 0)
      $readmemh(path, expected, 0, words_in_window - 1);
    count       = words_in_window;
    received    = 0;
    per_sweep   = (sweeps > 0 && words_in_window > 0) ? words_in_window / sweeps : 1;
    open        = 1'b1;
    ignoring    = 1'b0;
    extra_shown = 1'b0;
  endtask

  task automatic configure(input bit link_paced, input int rate, input int longest,
                           input int long_at, input int long_cycles, input int unsigned new_seed);
    paced         = link_paced;
    stall_rate    = rate;
    stall_longest = (longest < 1) ? 1 : longest;
    long_stall_at = long_at;
    long_stall    = long_cycles;
    next_stall    = 0;
    seed          = new_seed | 1;
  endtask

  // A second long stall, armed once the first has started
  task automatic stall_later(input int at, input int cycles);
    next_stall_at = at;
    next_stall    = cycles;
  endtask

  // Words of an aborted window are withdrawn, so nothing is checked until the next load
  task automatic ignore();
    ignoring = 1'b1;
    open     = 1'b0;
    held     = 1'b0;
  endtask

  task automatic watch();
    ignoring    = 1'b0;
    extra_shown = 1'b0;
  endtask

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 10)
      $display("ERROR: %s cycle %0d: %s", name, cycle, text);
  endtask

  function automatic int draw(input int range);
    seed = next_random(seed);
    return int'(seed % range);
  endfunction

  function automatic bit complete();
    return received >= count;
  endfunction

  always @(posedge clk) begin
    if (check && !ignoring) begin
      // Valid and data hold while stalled
      if (held && !valid)
        fail($sformatf("word %0d withdrawn while stalled", received));
      else if (held && data !== held_data)
        fail($sformatf("word %0d changed while stalled: %h to %h", received, held_data, data));

      if (valid && (!open || received >= count)) begin
        if (!extra_shown)
          fail($sformatf("extra word %h after %0d of %0d words", data, received, count));
        extra_shown = 1'b1;
      end else if (valid && ready) begin
        if (data !== expected[received])
          fail($sformatf("word %0d (sweep %0d, place %0d) is %h, expected %h", received,
                         received / per_sweep, received % per_sweep, data, expected[received]));
        accepted_at[received] = cycle;
        last_at               = cycle;
        received              = received + 1;
      end
      held      = valid && !ready && open;
      held_data = data;
    end

    // Ready for the next cycle
    if (valid && ready)
      credit_ps = credit_ps - LINK_WORD_PS;
    credit_ps = credit_ps + period_ps;
    if (credit_ps > LINK_CAP_PS)
      credit_ps = LINK_CAP_PS;
    if (stall_left > 0)
      stall_left = stall_left - 1;
    else if (long_stall > 0 && received == long_stall_at && open) begin
      $display("%s: stall of %0d cycles from cycle %0d, after word %0d", name, long_stall, cycle, received);
      stall_left    = long_stall;
      long_stall    = next_stall;
      long_stall_at = next_stall_at;
      next_stall    = 0;
    end else if (stall_rate > 0 && draw(1000) < stall_rate)
      stall_left = 1 + draw(stall_longest);
    ready <= (!paced || credit_ps >= LINK_WORD_PS) && stall_left == 0;
  end

endmodule
