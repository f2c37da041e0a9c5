// ============================================================================
// das_tb.sv  Self-checking top-level testbench of the beamformer
// ============================================================================

`timescale 1ns/1ps

module das_tb;
  import das_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic clk_tx     = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_tx_n   = 1'b1;
  logic rst_reg_n  = 1'b1;

  // The resets fall just after time 0, so that the asynchronous clears act
  // on an edge before the first clock edge, whatever state the registers
  // start in.
  initial begin
    #(0.1);
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    rst_reg_n  = 1'b0;
  end

  localparam real TX_PERIOD_NS  = 6.666;
  localparam real REG_PERIOD_NS = 40.0;

  real core_period_ns = 8.695;

  // Each half period is rounded to the picosecond, and the two halves add up to the period
  initial begin : core_clock
    real high;
    #(1.211);
    forever begin
      high = $floor(core_period_ns * 500.0) / 1000.0;
      #(high) clk_core = 1'b1;
      #(core_period_ns - high) clk_core = 1'b0;
    end
  end

  initial begin : tx_clock
    #(2.903);
    forever begin
      #(3.333) clk_tx = 1'b1;
      #(TX_PERIOD_NS - 3.333) clk_tx = 1'b0;
    end
  end

  initial begin : reg_clock
    #(5.377);
    forever begin
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [127:0] echo0_data;
  logic         echo0_valid;
  logic         echo0_ready;
  logic [127:0] echo1_data;
  logic         echo1_valid;
  logic         echo1_ready;
  logic [127:0] echo2_data;
  logic         echo2_valid;
  logic         echo2_ready;
  logic [127:0] echo3_data;
  logic         echo3_valid;
  logic         echo3_ready;
  logic [47:0]  exch_in_data;
  logic         exch_in_valid;
  logic         exch_in_ready;
  logic [47:0]  exch_out_data;
  logic         exch_out_valid;
  logic         exch_out_ready;
  logic [47:0]  beam_data;
  logic         beam_valid;
  logic         beam_ready;
  logic         sync_tx_req  = 1'b0;
  logic         sync_tx_go;
  logic         sync_done_in = 1'b0;
  logic         sync_done_out;
  logic         sync_go_in   = 1'b0;
  logic         sync_go_out;
  logic [95:0]  tx_in        = '0;
  logic [95:0]  tx_out;
  logic         reg_req      = 1'b0;
  logic         reg_ack;
  logic         reg_write    = 1'b0;
  logic [12:0]  reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic [31:0]  reg_rdata;
  logic [27:0]  scan_out;

  das_top dut (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_reg_n      (rst_reg_n),
    .echo0_data     (echo0_data),
    .echo0_valid    (echo0_valid),
    .echo0_ready    (echo0_ready),
    .echo1_data     (echo1_data),
    .echo1_valid    (echo1_valid),
    .echo1_ready    (echo1_ready),
    .echo2_data     (echo2_data),
    .echo2_valid    (echo2_valid),
    .echo2_ready    (echo2_ready),
    .echo3_data     (echo3_data),
    .echo3_valid    (echo3_valid),
    .echo3_ready    (echo3_ready),
    .exch_in_data   (exch_in_data),
    .exch_in_valid  (exch_in_valid),
    .exch_in_ready  (exch_in_ready),
    .exch_out_data  (exch_out_data),
    .exch_out_valid (exch_out_valid),
    .exch_out_ready (exch_out_ready),
    .beam_data      (beam_data),
    .beam_valid     (beam_valid),
    .beam_ready     (beam_ready),
    .sync_tx_req    (sync_tx_req),
    .sync_tx_go     (sync_tx_go),
    .sync_done_in   (sync_done_in),
    .sync_done_out  (sync_done_out),
    .sync_go_in     (sync_go_in),
    .sync_go_out    (sync_go_out),
    .tx_in          (tx_in),
    .tx_out         (tx_out),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Neighbour and AFE models
  // ==========================================================================

  int cycle     = 0;
  bit checks_on = 1'b0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // The sources and sinks ignore the chip's outputs until the core reset has
  // acted at a clock edge, since the registers behind them start unknown.
  logic started;
  logic right_valid;
  logic beam_seen;

  assign started     = sync_tx_go & rst_core_n;
  assign right_valid = exch_out_valid & rst_core_n;
  assign beam_seen   = beam_valid & rst_core_n;

  // Last output word of the window
  // The count is updated only after the edge, so the left model can read it at the
  // edge that takes the last word and send its cue word in the next cycle.
  int          outputs_total = 0;
  int          outputs_goal  = -1;
  logic [1:0]  outputs_now;
  logic        end_cue;

  assign outputs_now = {1'b0, right_valid & exch_out_ready} + {1'b0, beam_seen & beam_ready};
  assign end_cue     = outputs_now != 2'd0 && outputs_total + int'(outputs_now) == outputs_goal;

  always @(posedge clk_core)
    outputs_total <= outputs_total + int'(outputs_now);

  echo_source u_echo0 (.clk(clk_core), .cycle(cycle), .check(checks_on), .start(started),
                       .data(echo0_data), .valid(echo0_valid), .ready(echo0_ready));
  echo_source u_echo1 (.clk(clk_core), .cycle(cycle), .check(checks_on), .start(started),
                       .data(echo1_data), .valid(echo1_valid), .ready(echo1_ready));
  echo_source u_echo2 (.clk(clk_core), .cycle(cycle), .check(checks_on), .start(started),
                       .data(echo2_data), .valid(echo2_valid), .ready(echo2_ready));
  echo_source u_echo3 (.clk(clk_core), .cycle(cycle), .check(checks_on), .start(started),
                       .data(echo3_data), .valid(echo3_valid), .ready(echo3_ready));

  link_source u_left (.clk(clk_core), .cycle(cycle), .start(started), .cue(end_cue),
                      .data(exch_in_data), .valid(exch_in_valid), .ready(exch_in_ready));

  stream_sink u_right (.clk(clk_core), .cycle(cycle), .check(checks_on),
                       .data(exch_out_data), .valid(right_valid), .ready(exch_out_ready));
  stream_sink u_beam (.clk(clk_core), .cycle(cycle), .check(checks_on),
                      .data(beam_data), .valid(beam_seen), .ready(beam_ready));

  // ==========================================================================
  // Run state and verdict
  // ==========================================================================

  string       test_name     = "workload";
  string       case_root     = "tests/cases";
  string       case_dir      = "";
  int unsigned seed          = 1;
  int          errors        = 0;
  real         time_limit_ns = 20.0e6;
  int          last_progress = 0;

  // Case parameters
  logic [31:0] params     [0:15];
  logic [47:0] reg_lines  [0:REGS_MAX-1];
  logic [12:0] reg_places [0:REGS_MAX-1];
  logic [31:0] reg_values [0:REGS_MAX-1];

  int chips           = 1;
  int position        = 0;
  int hop             = 2;
  int quiet_case      = 64;
  int reg_total       = 0;
  int windows         = 1;
  int depths_per_read = 2;
  int left_words      = 0;
  int right_words     = 0;
  int beam_words      = 0;
  int sweeps          = 512;

  // Sync chain model
  // A chip k > 0 gets the token of chip k-1 through hop_model - 2 external register
  // stages, since the chip adds two of its own
  int  chips_model       = 1;
  int  position_model    = 0;
  int  hop_model         = 2;
  bit  want_transmit     = 1'b0;
  bit  right_done        = 1'b0;
  int  right_done_drop   = -1;
  int  token_at          = -1;
  int  expected_launch   = -1;
  int  expected_go       = -1;
  int  launch_count      = 0;
  int  launch_at         = -1;
  int  go_count          = 0;
  int  go_at             = -1;
  bit  go_out_before     = 1'b0;
  bit  go_before         = 1'b0;
  bit  done_in_before    = 1'b0;
  bit  done_in_earlier   = 1'b0;
  bit  done_low_required = 1'b0;
  bit  capture_watch     = 1'b0;

  // Edges in a row at which chip 0's launch conditions were seen high, up to this edge
  // and the ones before it
  int  request_run         = 0;
  int  request_run_before  = 0;
  int  done_in_run         = 0;
  int  done_in_run_before  = 0;
  int  done_in_run_earlier = 0;
  int  done_out_run        = 0;
  int  done_rise_at        = -1;
  int  launch_hold         = 1;
  bit  late_shown          = 1'b0;

  // Windows and resets
  bit  armed_model            = 1'b0;
  int  armed_grace_until      = 0;
  int  window_count_seen      = 0;
  int  last_window_cycles     = 0;
  int  last_latency_max       = 0;
  int  window_cycles_register = 0;
  bit  core_reset_watch       = 1'b0;
  int  after_core_reset       = 0;
  real core_reset_at          = 0.0;
  real core_release_at        = 0.0;
  int  abort_cycle            = 0;
  bit  reg_reset_watch        = 1'b0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR: cycle %0d: %s", cycle, text);
  endtask

  task automatic fatal(input string text);
    $display("ERROR: cycle %0d: %s", cycle, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int model_errors();
    return u_echo0.errors + u_echo1.errors + u_echo2.errors + u_echo3.errors
         + u_right.errors + u_beam.errors;
  endfunction

  // Watchdog
  always @(posedge clk_core) begin
    if ((exch_in_valid && exch_in_ready) || (exch_out_valid && exch_out_ready)
        || (beam_valid && beam_ready) || (echo0_valid && echo0_ready))
      last_progress = cycle;
    if (cycle - last_progress > 100000)
      fatal($sformatf("watchdog: no transfer and no register access for 100,000 cycles (echo %0d %0d %0d %0d, left %0d of %0d, right %0d of %0d, beam %0d of %0d)",
                      u_echo0.taken, u_echo1.taken, u_echo2.taken, u_echo3.taken, u_left.sent, left_words,
                      u_right.received, right_words, u_beam.received, beam_words));
    if ($realtime > time_limit_ns)
      fatal($sformatf("watchdog: run longer than %0.0f ns", time_limit_ns));
  end

  // Cycles in which the left link was held back in a window, which shows the left FIFO full
  int left_held = 0;

  always @(posedge clk_core)
    if (exch_in_valid && !exch_in_ready && !capture_watch && u_left.running)
      left_held = left_held + 1;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    last_progress = cycle;
  endtask

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  task automatic open_case(input string name);
    case_dir = {case_root, "/", name};
    $readmemh({case_dir, "/params.mem"}, params);
    chips           = int'(params[0]);
    position        = int'(params[1]);
    hop             = int'(params[2]);
    quiet_case      = int'(params[3]);
    reg_total       = int'(params[4]);
    windows         = int'(params[5]);
    depths_per_read = int'(params[6]);
    left_words      = int'(params[7]);
    right_words     = int'(params[8]);
    beam_words      = int'(params[9]);
    if (chips < 1 || chips > 4 || position >= chips || hop < 2 || hop > 255
        || reg_total < 1 || reg_total > REGS_MAX || windows < 1 || windows > 2
        || (depths_per_read != 1 && depths_per_read != 2)
        || left_words > WORDS_MAX || right_words > WORDS_MAX || beam_words > WORDS_MAX)
      fatal($sformatf("%s/params.mem does not hold a usable case", case_dir));
    sweeps = SAMPLES / depths_per_read;
    $readmemh({case_dir, "/regs.mem"}, reg_lines, 0, reg_total - 1);
    for (int i = 0; i < reg_total; i++) begin
      reg_places[i] = reg_lines[i][44:32];
      reg_values[i] = reg_lines[i][31:0];
    end
    set_chain(chips, position, hop);
    $display("case %s: N = %0d, k = %0d, H = %0d, %0d depths a read, words left %0d right %0d beam %0d",
             name, chips, position, hop, depths_per_read, left_words, right_words, beam_words);
  endtask

  // Last value that the case writes to an address, or -1
  function automatic longint case_value(input logic [12:0] address);
    longint found;
    found = -1;
    for (int i = 0; i < reg_total; i++)
      if (reg_places[i] == address)
        found = longint'(reg_values[i]);
    return found;
  endfunction

  // ==========================================================================
  // Register port host
  // ==========================================================================

  localparam int REG_WAIT = 4000;

  real  reg_ack_rose_at   = 0.0;
  real  reg_req_rose_at   = 0.0;
  logic ack_at_core_reset = 1'b0;

  always @(posedge reg_ack)
    reg_ack_rose_at = $realtime;

  always @(posedge reg_req)
    reg_req_rose_at = $realtime;

  always @(negedge rst_core_n)
    ack_at_core_reset = reg_ack;

  // The host acts 1 ns after each clk_reg edge. It then reads settled outputs and drives
  // inputs for the next edge, which a task resumed on the edge itself does not do in
  // every simulator (Verilator lets such a task's writes reach the same edge).
  task automatic host_edge();
    @(posedge clk_reg);
    #(1.0);
  endtask

  task automatic reg_access(input bit write, input logic [12:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    int waited;
    result = '0;
    host_edge();
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_WAIT) begin
      host_edge();
      waited = waited + 1;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack high before the request to %h", address));
      return;
    end
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = value;
    waited = 0;
    do begin
      host_edge();
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < REG_WAIT);
    if (reg_ack !== 1'b1) begin
      reg_req = 1'b0;
      fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", address));
      return;
    end
    result = reg_rdata;
    if (write && result !== 32'h0)
      fail($sformatf("reg_rdata is %h after a write to %h, not zero", result, address));
    reg_req = 1'b0;
    waited = 0;
    do begin
      host_edge();
      waited = waited + 1;
    end while (reg_ack !== 1'b0 && waited < REG_WAIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the request to %h", address));
    last_progress = cycle;
  endtask

  task automatic reg_write_word(input logic [12:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_read_word(input logic [12:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_reg(input logic [12:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    reg_read_word(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, seen, value));
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read_word(ADDR_STATUS, value);
  endtask

  task automatic expect_status(input logic [31:0] set, input logic [31:0] clear, input string what);
    logic [31:0] value;
    read_status(value);
    if ((value & set) != set || (value & clear) != 0)
      fail($sformatf("%s: STATUS is %h, expected bits %h set and %h clear", what, value, set, clear));
  endtask

  // Poll STATUS until the bits in mask are clear
  task automatic wait_status_clear(input logic [31:0] mask, input int tries, input string what);
    logic [31:0] value;
    int          count;
    count = 0;
    read_status(value);
    while ((value & mask) != 0 && count < tries) begin
      wait_core(16);
      read_status(value);
      count = count + 1;
    end
    if ((value & mask) != 0)
      fail($sformatf("%s: STATUS %h keeps bits %h", what, value, mask));
  endtask

  // ==========================================================================
  // Programming
  // ==========================================================================

  task automatic program_chip(input bit with_table);
    for (int i = 0; i < reg_total; i++)
      if (with_table || reg_places[i] < ADDR_TABLE)
        reg_write_word(reg_places[i], reg_values[i]);
    for (int i = 0; i < reg_total; i++) begin
      if (reg_places[i] < ADDR_TABLE && case_value(reg_places[i]) == longint'(reg_values[i]))
        expect_reg(reg_places[i], reg_values[i] & field_mask(reg_places[i]), "read back");
    end
    check_table();
  endtask

  // A few increment words spread over the table
  task automatic check_table();
    int step;
    step = reg_total / 7;
    for (int i = 0; i < reg_total; i = i + step)
      if (reg_places[i] >= ADDR_TABLE && case_value(reg_places[i]) == longint'(reg_values[i]))
        expect_reg(reg_places[i], reg_values[i], "increment table");
  endtask

  task automatic clear_status();
    reg_write_word(ADDR_STATUS, STATUS_RESET_SEEN | STATUS_DROPPED);
    expect_status(0, STATUS_RESET_SEEN | STATUS_DROPPED, "after clearing");
  endtask

  task automatic arm();
    armed_model = 1'b1;
    reg_write_word(ADDR_CONTROL, CONTROL_ARM);
    expect_status(STATUS_ARMED, 0, "after ARM");
  endtask

  // The capture checks end before the write, since the chip may act on it at once.
  // The modelled chips on the right are aborted too, so they report done again.
  task automatic abort();
    capture_watch     = 1'b0;
    done_low_required = 1'b0;
    reg_write_word(ADDR_CONTROL, CONTROL_ABORT);
    disarm();
    right_done_drop = -1;
    right_done      = position_model < chips_model - 1;
  endtask

  // The bench stops its expectations of a window that an abort or reset ends.
  // The done output is registered, so it may lag the host's view by a few cycles.
  task automatic disarm();
    armed_model       = 1'b0;
    armed_grace_until = cycle + 4;
    expected_go       = -1;
    expected_launch   = -1;
    done_low_required = 1'b0;
    capture_watch     = 1'b0;
  endtask

  task automatic bring_up();
    program_chip(1'b1);
    clear_status();
    arm();
  endtask

  // ==========================================================================
  // Sync chain neighbours
  // ==========================================================================

  task automatic set_chain(input int count, input int place, input int latency);
    chips_model    = count;
    position_model = place;
    hop_model      = latency;
    right_done     = place < count - 1;
  endtask

  always @(posedge clk_core) begin
    request_run_before  = request_run;
    request_run         = sync_tx_req ? request_run + 1 : 0;
    done_in_run_earlier = done_in_run_before;
    done_in_run_before  = done_in_run;
    done_in_run         = sync_done_in ? done_in_run + 1 : 0;
    if (sync_done_out && done_out_run == 0 && done_rise_at < 0)
      done_rise_at = cycle;
    done_out_run        = sync_done_out ? done_out_run + 1 : 0;
    launch_hold         = (chips_model - 1) * hop_model + 1;

    if (checks_on && rst_core_n) begin
      if (sync_go_out) begin
        if (go_out_before)
          fail("sync_go_out high for more than one cycle");
        launch_count = launch_count + 1;
        launch_at    = cycle;
        if (position_model == 0) begin
          if (!want_transmit)
            fail("go token launched without sync_tx_req");
          expected_go = cycle + (chips_model - 1) * hop_model;

          // The launch waits until the request, done and the registered done chain have
          // been high for (N-1) H + 1 cycles. sync_go_out and sync_done_out are registered,
          // so the request counts to the edge before and sync_done_in to the one before that.
          if (chips_model > 1 && (request_run_before < launch_hold || done_in_run_earlier < launch_hold
                                  || done_out_run < launch_hold))
            fail($sformatf("go token launched after %0d cycles of sync_tx_req, %0d of sync_done_in and %0d of done, (N-1) H + 1 is %0d",
                           request_run_before, done_in_run_earlier, done_out_run, launch_hold));
        end else if (expected_launch >= 0 && cycle != expected_launch && position_model < chips_model - 1) begin
          fail($sformatf("go token launched in cycle %0d, expected %0d (H = %0d)",
                         cycle, expected_launch, hop_model));
        end
        if (position_model == 0 || expected_launch >= 0) begin
          done_low_required = 1'b1;
          if (position_model < chips_model - 1)
            right_done_drop = cycle + hop_model + 1;
        end
      end
      if (!sync_go_out && position_model == 0 && chips_model > 1 && !late_shown && request_run_before > launch_hold
          && done_in_run_earlier > launch_hold && done_out_run > launch_hold) begin
        fail($sformatf("no go token after %0d cycles of sync_tx_req, done and sync_done_in, (N-1) H + 1 is %0d",
                       launch_hold + 1, launch_hold));
        late_shown = 1'b1;
      end
      if (sync_tx_go) begin
        if (go_before)
          fail("sync_tx_go high for more than one cycle");
        go_count = go_count + 1;
        go_at    = cycle;
        if (expected_go < 0)
          fail("sync_tx_go without a go token that the chip may take");
        else if (cycle != expected_go)
          fail($sformatf("sync_tx_go in cycle %0d, the modelled chips fire in cycle %0d (N = %0d, k = %0d, H = %0d)",
                         cycle, expected_go, chips_model, position_model, hop_model));
        expected_go       = -1;
        expected_launch   = -1;
        want_transmit     = 1'b0;
        done_low_required = 1'b1;
        capture_watch     = 1'b1;
      end

      // Done chain
      if (sync_done_out && done_low_required && cycle > launch_at + 1 && cycle > go_at + 1)
        fail("sync_done_out high after the go token, before the window has ended");
      if (sync_done_out && !armed_model && cycle > armed_grace_until)
        fail("sync_done_out high while the chip is not armed");
      if (sync_done_out && position_model < chips_model - 1 && !done_in_before && !done_in_earlier)
        fail("sync_done_out high while the right chips are not done");

      // No left word enters during the capture
      if (capture_watch && cycle > go_at + 1 && exch_in_ready)
        fail("exch_in_ready high during the capture");
      if (capture_watch && cycle > go_at + 2 && echo_complete())
        capture_watch = 1'b0;
    end
    go_out_before   = sync_go_out;
    go_before       = sync_tx_go;
    done_in_earlier = done_in_before;
    done_in_before  = sync_done_in;
    if (cycle == right_done_drop)
      right_done = 1'b0;

    sync_tx_req  <= want_transmit;
    sync_go_in   <= (token_at == cycle + 1);
    sync_done_in <= right_done;
  end

  function automatic bit echo_complete();
    return u_echo0.taken == SAMPLES && u_echo1.taken == SAMPLES
        && u_echo2.taken == SAMPLES && u_echo3.taken == SAMPLES
        && !u_echo0.capturing && !u_echo1.capturing && !u_echo2.capturing && !u_echo3.capturing;
  endfunction

  // Chip k-1 launches its token a few cycles from now
  task automatic send_token(input bit may_take);
    int left_launch;
    @(posedge clk_core);
    left_launch = cycle + 3;
    token_at    = left_launch + hop_model - 2;
    if (may_take) begin
      expected_launch = left_launch + hop_model;
      expected_go     = left_launch + (chips_model - position_model) * hop_model;
    end
  endtask

  // Position 0 raises the transmit request, and the others wait for the left token
  task automatic launch_window();
    int waited;
    int go_count_before;
    go_count_before = go_count;
    if (position_model == 0) begin
      want_transmit = 1'b1;
    end else begin
      waited = 0;
      while (sync_done_out !== 1'b1 && waited < 40000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (sync_done_out !== 1'b1)
        fatal("sync_done_out never rose, so the left chip cannot launch its token");
      send_token(1'b1);
    end
    waited = 0;
    while (go_count == go_count_before && waited < 40000) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (go_count == go_count_before)
      fatal("no sync_tx_go");
    last_progress = cycle;
  endtask

  // ==========================================================================
  // Transmit bus
  // ==========================================================================

  logic [95:0] tx_history [1:3];
  int          tx_since_reset = 0;
  int          tx_latency     = 0;
  int          tx_checked     = 0;
  bit          tx_on          = 1'b0;
  int unsigned tx_seed        = 32'h0bad_cafe;

  initial begin
    tx_history[1] = '0;
    tx_history[2] = '0;
    tx_history[3] = '0;
  end

  always @(posedge clk_tx) begin
    if (!rst_tx_n) begin
      if (tx_on && tx_out !== '0)
        fail($sformatf("tx_out is %h in reset, not cleared", tx_out));
      tx_since_reset = 0;
    end else if (tx_on) begin
      tx_since_reset = tx_since_reset + 1;
      if (tx_since_reset > 6) begin
        if (tx_out === tx_history[1])
          tx_latency = 1;
        else if (tx_out === tx_history[2])
          tx_latency = 2;
        else if (tx_out === tx_history[3])
          tx_latency = 3;
        else
          tx_latency = 0;
        if (tx_latency != 2)
          fail($sformatf("tx_out %h is not tx_in of two clk_tx edges before (latency %0d)", tx_out, tx_latency));
        tx_checked = tx_checked + 1;
      end else if (tx_out !== '0 && tx_out !== tx_history[2]) begin
        fail($sformatf("tx_out %h after the tx reset is neither cleared nor tx_in of two edges before", tx_out));
      end
    end
    tx_history[3] = tx_history[2];
    tx_history[2] = tx_history[1];
    tx_history[1] = tx_in;
    tx_seed = next_random(tx_seed);
    tx_in[31:0]  <= tx_seed;
    tx_seed = next_random(tx_seed);
    tx_in[63:32] <= tx_seed;
    tx_seed = next_random(tx_seed);
    tx_in[95:64] <= tx_seed;
  end

  // ==========================================================================
  // Resets in mid-run
  // ==========================================================================

  always @(posedge clk_core) begin
    if (core_reset_watch && !rst_core_n) begin
      if (exch_in_ready || echo0_ready || echo1_ready || echo2_ready || echo3_ready)
        fail("a port is ready while the core is in reset");
      if (exch_out_valid || beam_valid || sync_tx_go || sync_go_out || sync_done_out)
        fail("a core output is active while the core is in reset");
      after_core_reset = 2;
    end else if (after_core_reset > 0) begin
      if (exch_in_ready || echo0_ready || echo1_ready || echo2_ready || echo3_ready)
        fail("a port is ready in the first cycles after the core reset");
      if (after_core_reset == 2 && !(echo0_valid && echo1_valid && echo2_valid && echo3_valid))
        fail("the bench offered no echo word in the first cycle after the core reset");
      after_core_reset = after_core_reset - 1;
    end
  end

  // A reset of the register port or the transmit bus in a capture leaves the echo ports
  // alone, so every group takes a word in the first core cycle after its release
  bit other_reset_seen  = 1'b0;
  bit other_reset_check = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_reg_n || !rst_tx_n) begin
      other_reset_seen = 1'b1;
    end else if (other_reset_seen) begin
      other_reset_seen = 1'b0;
      if (other_reset_check && !(echo0_valid && echo0_ready && echo1_valid && echo1_ready
                                 && echo2_valid && echo2_ready && echo3_valid && echo3_ready))
        fail($sformatf("echo words taken %b%b%b%b in the first core cycle after a register port or transmit bus reset in the capture",
                       echo3_valid & echo3_ready, echo2_valid & echo2_ready,
                       echo1_valid & echo1_ready, echo0_valid & echo0_ready));
    end
  end

  always @(posedge clk_reg)
    if (reg_reset_watch && !rst_reg_n && reg_ack)
      fail("reg_ack high while the register port is in reset");

  // The reset is asserted and released between clock edges, as an outside pin would be
  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #(2.9);
    core_reset_watch = 1'b1;
    rst_core_n       = 1'b0;
    core_reset_at    = $realtime;
    disarm();
    u_right.ignore();
    u_beam.ignore();
    u_echo0.interrupt(0, cycles + 4);
    u_echo1.interrupt(0, cycles + 4);
    u_echo2.interrupt(0, cycles + 4);
    u_echo3.interrupt(0, cycles + 4);
    repeat (cycles) @(posedge clk_core);
    #(3.7);
    rst_core_n        = 1'b1;
    core_release_at   = $realtime;
    window_count_seen = 0;
    last_progress     = cycle;
  endtask

  task automatic tx_reset(input int edges);
    @(posedge clk_tx);
    #(1.7);
    rst_tx_n = 1'b0;
    repeat (edges) @(posedge clk_tx);
    #(2.3);
    rst_tx_n = 1'b1;
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================

  task automatic start_window(input int window);
    string base;
    base = $sformatf("%s/w%0d_", case_dir, window);
    u_echo0.load({base, "echo0.mem"});
    u_echo1.load({base, "echo1.mem"});
    u_echo2.load({base, "echo2.mem"});
    u_echo3.load({base, "echo3.mem"});
    u_left.load({base, "left.mem"}, left_words);
    u_right.load({base, "right.mem"}, right_words, sweeps);
    u_beam.load({base, "beam.mem"}, beam_words, sweeps);
    outputs_goal = outputs_total + right_words + beam_words;
    launch_window();
  endtask

  task automatic wait_window(input int limit);
    int waited;
    waited = 0;
    while (!(u_right.complete() && u_beam.complete() && u_left.sent >= left_words && echo_complete())
           && waited < limit) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    done_low_required = 1'b0;
    if (waited >= limit)
      fatal($sformatf("window not finished after %0d cycles: echo %0d %0d %0d %0d, left %0d of %0d, right %0d of %0d, beam %0d of %0d",
                      limit, u_echo0.taken, u_echo1.taken, u_echo2.taken, u_echo3.taken,
                      u_left.sent, left_words, u_right.received, right_words, u_beam.received, beam_words));
  endtask

  // Once the window's words are out, the chip must report the end and send nothing more
  task automatic finish_window();
    int          last_echo;
    int          last_out;
    logic [31:0] value;
    last_echo = u_echo0.last_taken_at;
    if (u_echo1.last_taken_at > last_echo)
      last_echo = u_echo1.last_taken_at;
    if (u_echo2.last_taken_at > last_echo)
      last_echo = u_echo2.last_taken_at;
    if (u_echo3.last_taken_at > last_echo)
      last_echo = u_echo3.last_taken_at;
    last_out = 0;
    if (right_words > 0)
      last_out = u_right.last_at;
    if (beam_words > 0 && u_beam.last_at > last_out)
      last_out = u_beam.last_at;
    last_window_cycles = last_out - last_echo;

    wait_status_clear(STATUS_BUSY | STATUS_CAPTURE, 200, "end of window");
    wait_status_clear(STATUS_FLUSHING, 200, "flush after the window");
    done_low_required = 1'b0;
    right_done        = position_model < chips_model - 1;
    window_count_seen = window_count_seen + 1;
    expect_reg(ADDR_WINDOW_COUNT, window_count_seen, "windows completed");
    reg_read_word(ADDR_WINDOW_CYCLES, value);
    window_cycles_register = int'(value);
    if (window_cycles_register < last_window_cycles - 16 || window_cycles_register > last_window_cycles + 48)
      fail($sformatf("WINDOW_CYCLES reads %0d, the ports show %0d cycles from the last echo word to the last output word",
                     window_cycles_register, last_window_cycles));
    if (armed_model)
      expect_status(STATUS_ARMED | STATUS_DONE, STATUS_BUSY | STATUS_CAPTURE | STATUS_GO_WAIT, "after the window");
    wait_core(64);
    $display("window done: %0d cycles from the last echo word to the last output word, WINDOW_CYCLES %0d",
             last_window_cycles, window_cycles_register);
  endtask

  task automatic play_window(input int window);
    start_window(window);
    wait_window(600000);
    finish_window();
  endtask

  // Left word of column c (32k to 32k+30) to the right word of the same column and sweep
  function automatic int latency_max();
    int left_per_sweep;
    int right_per_sweep;
    int place;
    int value;
    int best;
    best = 0;
    left_per_sweep  = left_words / sweeps;
    right_per_sweep = right_words / sweeps;
    if (left_per_sweep != 63 || right_per_sweep != 63)
      return -1;
    for (int r = 0; r < right_words; r++) begin
      place = r % right_per_sweep;
      if (place >= 32) begin
        value = u_right.accepted_at[r] - u_left.accepted_at[(r / right_per_sweep) * left_per_sweep + place - 32];
        if (value > best)
          best = value;
      end
    end
    return best;
  endfunction

  // FLUSHING ends QUIET + 2 edges after the last edge at which exch_in_valid is high, and
  // sync_done_out follows at the next edge, so the bench sees it QUIET + 4 edges after
  task automatic expect_done_after(input int last_edge, input int quiet_cycles, input string what);
    int waited;
    waited = 0;
    while (done_rise_at < 0 && waited < quiet_cycles + 400) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (done_rise_at < 0)
      fail($sformatf("%s: sync_done_out does not rise", what));
    else if (done_rise_at != last_edge + quiet_cycles + 4)
      fail($sformatf("%s: sync_done_out rose %0d edges after the last left word, QUIET + 3 is %0d",
                     what, done_rise_at - 1 - last_edge, quiet_cycles + 3));
  endtask

  // Gaps on every echo port: every other cycle, short and long random gaps, and a set
  // gap just before the last word, where ready must stay high
  task automatic echo_gaps(input int unsigned base);
    u_echo0.configure(0, 50, 1, base + 1);
    u_echo1.configure(0, 20, 6, base + 2);
    u_echo2.configure(0, 2, 400, base + 3);
    u_echo3.configure(0, 8, 3, base + 4);
    u_echo1.pause(SAMPLES - 1, 1 + int'(base % 60));
    u_echo3.pause(SAMPLES - 1, 1);
  endtask

  // ==========================================================================
  // Tests with the case vectors
  // ==========================================================================

  // Sustained window, no back-pressure. FIGURE window_cycles is the count seen at the
  // ports, from the last echo word taken to the last output word. WINDOW_CYCLES also counts
  // the tail advances after the last word, so it may read up to 48 more.
  task automatic test_workload();
    open_case("point_k1");
    bring_up();
    play_window(0);
    last_latency_max = latency_max();
    if (last_latency_max < 0)
      fail("the workload case is not a middle chip, so the exchange latency was not measured");
    else if (last_latency_max > 48)
      fail($sformatf("left to right latency %0d cycles without back-pressure, limit 48", last_latency_max));
    if (window_cycles_register > 50000)
      fail($sformatf("WINDOW_CYCLES reads %0d, limit 50,000", window_cycles_register));
    $display("FIGURE window_cycles %0d", last_window_cycles);
    $display("FIGURE depths_per_read %0d", depths_per_read);
    $display("FIGURE exchange_latency_max %0d", last_latency_max);
  endtask

  task automatic test_plain(input string name);
    open_case(name);
    bring_up();
    for (int window = 0; window < windows; window++)
      play_window(window);
  endtask

  // Chips 0 and 3 of the probe, which share the increment table
  task automatic test_positions();
    test_plain("point_k0");
    open_case("point_k3");
    program_chip(1'b0);
    clear_status();
    arm();
    play_window(0);
  endtask

  // Two transmit events on a single chip, with the request raised again at the first
  // pulse, so the second capture follows the first window with no idle cycle
  task automatic test_single();
    open_case("single");
    echo_gaps(seed * 5);
    bring_up();
    start_window(0);
    want_transmit = 1'b1;
    wait_window(600000);
    done_rise_at = -1;
    echo_gaps(seed * 5 + 17);
    start_window(0);
    if (go_at != done_rise_at)
      fail($sformatf("second sync_tx_go %0d cycles after done rose, with sync_tx_req held", go_at - done_rise_at));
    window_count_seen = 1;
    expect_reg(ADDR_WINDOW_COUNT, 32'd1, "windows completed, read in the next capture");
    wait_window(600000);
    finish_window();
  endtask

  // Back-pressure on both outputs, gaps on the left link and every echo port, and register
  // traffic in the window
  task automatic test_stalls();
    logic [12:0] address;
    open_case("random_k2");
    u_right.configure(1'b1, 25, 40, right_words / 3, 1500, seed * 7 + 1);
    u_beam.configure(1'b0, 40, 24, beam_words * 2 / 3, 2500, seed * 13 + 5);
    u_beam.stall_later(beam_words - 28, 300);
    u_left.configure(8, 6, 30, seed * 3 + 2);
    echo_gaps(seed * 11);
    bring_up();
    start_window(0);
    while (u_right.received < 2000)
      wait_core(64);

    // A configuration write in a window is dropped
    address = ADDR_APOD + 13'd5;
    reg_write_word(address, 32'(case_value(address)) ^ 32'h0000_005A);
    expect_status(STATUS_DROPPED | STATUS_BUSY, 0, "write in a window");
    if (case_value(address) >= 0)
      expect_reg(address, 32'(case_value(address)) & field_mask(address), "dropped write");

    // So is an increment table write, for a depth that the window has yet to reach
    reg_write_word(ADDR_STATUS, STATUS_DROPPED);
    expect_status(STATUS_BUSY, STATUS_DROPPED, "DROPPED cleared in a window");
    address = ADDR_TABLE + 13'd2001;
    reg_write_word(address, ~32'(case_value(address)));
    expect_status(STATUS_DROPPED | STATUS_BUSY, 0, "increment table write in a window");
    if (case_value(address) >= 0)
      expect_reg(address, 32'(case_value(address)), "dropped increment table write");

    // Increment words read while the generator uses the table
    check_table();

    wait_window(2000000);
    finish_window();
    $display("left link held back for %0d cycles in the window", left_held);
    reg_write_word(ADDR_STATUS, STATUS_DROPPED);
    expect_status(0, STATUS_DROPPED, "DROPPED cleared");
  endtask

  // Two windows, with stray words on the link after the first one ends and the second
  // event as soon as done rises. The end of a window discards left words like an abort,
  // so done waits QUIET cycles after the last of them.
  task automatic test_backtoback();
    int waited;
    int last_out;
    open_case("random_k2");
    if (windows < 2)
      fatal("random_k2 holds one window, two are needed");
    bring_up();
    start_window(0);
    wait_window(600000);
    right_done = 1'b1;
    last_out = (u_right.last_at > u_beam.last_at) ? u_right.last_at : u_beam.last_at;

    // The window ends one edge after its last output word, so the strays come later
    wait_core(3);
    done_rise_at = -1;
    u_left.send_stray(48'hBAD0_0000_0001, 3, 0);
    waited = 0;
    while (u_left.stray_taken < 3 && waited < 40) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (u_left.stray_taken != 3)
      fail("exch_in does not take words between windows");
    waited = 0;
    while (sync_done_out !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (sync_done_out !== 1'b1)
      fail("sync_done_out does not rise after the window");
    else if (cycle < u_left.stray_at + quiet_case || cycle < last_out + quiet_case)
      fail($sformatf("sync_done_out rose %0d cycles after the last left word and %0d after the last output word, QUIET is %0d",
                     cycle - u_left.stray_at, cycle - last_out, quiet_case));
    expect_done_after(u_left.stray_at, quiet_case, "done after stray left words");

    // Second event at once, with gaps on every echo port
    echo_gaps(seed * 13);
    window_count_seen = 1;
    start_window(1);
    expect_reg(ADDR_WINDOW_COUNT, 32'd1, "windows completed, read in the next capture");
    wait_window(600000);
    finish_window();
  endtask

  // A stray left word taken in the very cycle that the window ends, as from a late or
  // reset neighbour. With the outputs never held back the window ends one edge after
  // its last output word. The next window must still be aligned column by column.
  // Three more words follow the window's last left word in its tail. The window takes
  // them and never injects them, so they must leave with the left FIFO at its end.
  task automatic test_windowend();
    int waited;
    int strays_before;
    int last_out;
    int tail_words_at;
    open_case("random_k2");
    if (windows < 2)
      fatal("random_k2 holds one window, two are needed");
    bring_up();
    strays_before = u_left.stray_taken;
    start_window(0);
    done_rise_at = -1;
    u_left.send_on_cue(48'hBAD0_0000_0005);

    // Extra words in the tail
    waited = 0;
    while (u_left.sent < left_words && waited < 600000) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    u_left.send_stray(48'hBAD0_0000_0007, 3, 0);
    waited = 0;
    while (u_left.stray_taken < strays_before + 3 && waited < 40) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (u_left.stray_taken != strays_before + 3)
      fail("exch_in does not take three more left words in the window's tail");
    tail_words_at = u_left.stray_at;
    strays_before = u_left.stray_taken;

    wait_window(600000);
    right_done = 1'b1;
    waited = 0;
    while (u_left.stray_taken == strays_before && waited < 20) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    last_out = (u_right.last_at > u_beam.last_at) ? u_right.last_at : u_beam.last_at;
    if (tail_words_at >= last_out)
      fail($sformatf("the last extra left word was taken %0d edges after the window's last output word, not in its tail",
                     tail_words_at - last_out));
    if (u_left.stray_taken != strays_before + 1)
      fail("exch_in does not take the word sent in the last cycle of the window");
    else if (u_left.stray_at != last_out + 1)
      fail($sformatf("the stray word was taken %0d edges after the last output word, not 1", u_left.stray_at - last_out));
    else
      expect_done_after(u_left.stray_at, quiet_case, "done after a left word in the window's last cycle");
    finish_window();
    play_window(1);
  endtask

  // Group 2 starts 600 cycles late and group 0 has long gaps, so the capture ends late
  // while the left chip's words already wait on the link
  task automatic test_late();
    open_case("point_k1");
    u_echo2.configure(600, 0, 1, seed);
    u_echo0.configure(0, 12, 60, seed + 11);
    u_left.configure(8, 0, 1, seed + 5);
    bring_up();
    play_window(0);
    last_latency_max = latency_max();
    $display("FIGURE exchange_latency_late %0d", last_latency_max);
    if (last_latency_max > 48)
      fail($sformatf("left to right latency %0d cycles with a late capture, limit 48", last_latency_max));
  endtask

  // The left chip is aborted with its last word still on the pad link, which must be taken
  // and dropped, and FLUSHING must last QUIET cycles after it
  task automatic flush_stray(input int quiet_cycles);
    logic [31:0] value;
    int          waited;
    int          stray_cycle;
    u_left.quit();
    u_left.send_stray(48'hBAD0_DEAD_BEEF, 1, 24);
    waited = 0;
    while (u_left.stray_at <= abort_cycle && waited < 400) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (waited >= 400) begin
      fail("exch_in does not take the left word that arrives after the abort");
      return;
    end
    stray_cycle = u_left.stray_at;
    u_right.watch();
    u_beam.watch();
    read_status(value);
    while ((value & STATUS_FLUSHING) != 0 && cycle < stray_cycle + quiet_cycles + 400) begin
      wait_core(4);
      read_status(value);
    end
    if ((value & STATUS_FLUSHING) != 0)
      fail("FLUSHING does not end after the quiet time");
    else if (cycle < stray_cycle + quiet_cycles)
      fail($sformatf("FLUSHING ended %0d cycles after the last left word, QUIET is %0d",
                     cycle - stray_cycle, quiet_cycles));
  endtask

  // Core reset in window 0, then an abort in window 1 with the left FIFO full, each followed
  // by a window checked word by word
  task automatic test_abort();
    open_case("random_k2");
    if (windows < 2)
      fatal("random_k2 holds one window, two are needed");
    bring_up();
    start_window(0);
    while (u_right.received < right_words / 3)
      wait_core(64);
    core_reset(12);

    // Register access in the first cycle after the reset
    expect_status(STATUS_RESET_SEEN, STATUS_ARMED | STATUS_DONE | STATUS_CAPTURE | STATUS_BUSY,
                  "after the core reset");
    expect_reg(ADDR_CHIP, 32'h01, "CHIP reset value");
    expect_reg(ADDR_HOP, 32'd2, "HOP reset value");
    expect_reg(ADDR_QUIET, 32'd64, "QUIET reset value");
    expect_reg(ADDR_START + 13'd7, 32'd0, "START reset value");
    expect_reg(ADDR_APOD + 13'd9, 32'd0, "APOD reset value");
    expect_reg(ADDR_SCHEDULE + 13'd3, 32'd0, "SCHEDULE reset value");
    expect_reg(ADDR_APERTURE_SLOPE, 32'd0, "APERTURE_SLOPE reset value");
    expect_reg(ADDR_WINDOW_CYCLES, 32'd0, "WINDOW_CYCLES after a core reset in a window");
    expect_reg(ADDR_WINDOW_COUNT, 32'd0, "WINDOW_COUNT after a core reset");

    // Abort of every chip, and the reset chip programmed again but for its increment table
    abort_cycle = cycle;
    abort();
    flush_stray(64);
    check_table();
    program_chip(1'b0);
    clear_status();
    arm();

    // Window 1 with the beam port stalled until the left FIFO is full. The abort follows
    // once the stall has ended, so that it meets bank reads on their way to the head.
    u_beam.configure(1'b0, 0, 1, beam_words / 2, 4000, seed);
    start_window(1);
    while (u_beam.received < beam_words / 2)
      wait_core(64);
    wait_core(2500);
    if (exch_in_ready)
      fail("exch_in_ready high with the beam port stalled for 2,500 cycles");
    while (u_beam.received <= beam_words / 2)
      wait_core(1);
    wait_core(24);
    u_right.ignore();
    u_beam.ignore();
    abort_cycle = cycle;
    abort();
    flush_stray(quiet_case);
    arm();

    // Window 0 once more, checked word by word
    play_window(0);
  endtask

  // ==========================================================================
  // Sync chain test
  // ==========================================================================

  task automatic program_chain(input int place, input int count, input int latency);
    set_chain(count, place, latency);
    reg_write_word(ADDR_CHIP, (place << 4) | count);
    reg_write_word(ADDR_HOP, latency);
    reg_write_word(ADDR_QUIET, 200);
    expect_reg(ADDR_CHIP, (place << 4) | count, "CHIP");
    expect_reg(ADDR_HOP, latency, "HOP");
  endtask

  task automatic wait_go(input int go_count_before, input int limit);
    int waited;
    waited = 0;
    while (go_count == go_count_before && waited < limit) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (go_count == go_count_before)
      fail($sformatf("no sync_tx_go (N = %0d, k = %0d, H = %0d)", chips_model, position_model, hop_model));
  endtask

  // Once the abort is acknowledged every echo port must be closed, with a word still offered
  task automatic end_capture();
    wait_core(20);
    u_echo0.interrupt(400, 400);
    u_echo1.interrupt(400, 400);
    u_echo2.interrupt(400, 400);
    u_echo3.interrupt(400, 400);
    abort();
    u_echo0.grace = 0;
    u_echo1.grace = 0;
    u_echo2.grace = 0;
    u_echo3.grace = 0;
    expect_status(STATUS_FLUSHING, STATUS_ARMED | STATUS_CAPTURE | STATUS_DONE, "abort of a capture");
    wait_status_clear(STATUS_FLUSHING, 50, "flush after abort");
  endtask

  task automatic sync_case(input int place, input int count, input int latency, input bit abort_and_arm);
    int go_count_before;
    int launch_count_before;
    program_chain(place, count, latency);
    go_count_before = go_count;

    // A token that arrives before ARM is not taken
    if (place > 0) begin
      wait_status_clear(STATUS_FLUSHING, 50, "flush");
      send_token(1'b0);
      wait_core((count - place) * latency + 40);
      if (go_count != go_count_before)
        fail("a go token was taken while the chip was not armed");
    end

    if (abort_and_arm) begin
      armed_model = 1'b1;
      reg_write_word(ADDR_CONTROL, CONTROL_ABORT | CONTROL_ARM);
      expect_status(STATUS_ARMED, 0, "ABORT and ARM in one write");
    end else begin
      arm();
    end

    if (place == 0) begin
      if (count > 1) begin
        right_done = 1'b0;
        wait_core(4);
        launch_count_before = launch_count;
        want_transmit       = 1'b1;
        wait_core(60);
        if (launch_count != launch_count_before)
          fail("go token launched while the right chips are not done");
        right_done = 1'b1;
      end else begin
        want_transmit = 1'b1;
      end
    end else begin
      // sync_tx_req belongs to chip 0, so a later chip ignores it
      launch_count_before = launch_count;
      want_transmit       = 1'b1;
      wait_core(1100);
      want_transmit       = 1'b0;
      if (launch_count != launch_count_before || go_count != go_count_before)
        fail($sformatf("chip %0d acted on sync_tx_req", place));
      launch_window();
    end
    wait_go(go_count_before, 2000);
    end_capture();
    right_done    = place < count - 1;
    want_transmit = 1'b0;
  endtask

  // Entry i of word j holds (i + j) mod 16, so no two words share an entry value
  function automatic logic [31:0] schedule_pattern(input int word);
    logic [31:0] value;
    for (int i = 0; i < 8; i++)
      value[4*i +: 4] = 4'((i + word) % 16);
    return value;
  endfunction

  // FLUSHING after a core reset, with ARM asked for while the core is in reset. The left
  // neighbour is reset too and withdraws its word at edge R + offered - 1, R being the
  // first edge with rst_core_n high. A word at edges R and R + 1 is not seen, so FLUSHING
  // then ends as if the last word came at R.
  task automatic reset_flush(input int offered);
    int release_edge;
    int last_seen;
    u_left.offer(48'hBAD0_0000_0006, 32'h7FFF_FFFF);
    fork
      begin
        core_reset(12);
        release_edge      = cycle;
        u_left.offer_last = release_edge + offered - 1;
      end
      begin
        wait_core(2);
        set_chain(1, 0, 2);
        done_rise_at = -1;
        armed_model  = 1'b1;
        reg_write_word(ADDR_CONTROL, CONTROL_ARM);
      end
    join
    last_seen = (offered > 2) ? release_edge + offered - 1 : release_edge;
    expect_done_after(last_seen, 64, $sformatf("flush after a core reset, left word withdrawn %0d edges after the release", offered - 1));
    expect_status(STATUS_ARMED | STATUS_DONE | STATUS_RESET_SEEN, STATUS_FLUSHING, "armed in the core reset");
  endtask

  task automatic test_sync();
    int go_count_before;
    int launch_count_before;
    set_chain(1, 0, 2);
    clear_status();
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL reads zero");

    // Read-only and unmapped addresses ignore writes, and unused bits read as zero
    reg_write_word(ADDR_ID, 32'h1234_5678);
    reg_write_word(ADDR_WINDOW_COUNT, 32'd7);
    reg_write_word(13'h000A, 32'h0000_00FF);
    reg_write_word(ADDR_QUIET, 32'hFFFF_F0C8);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    expect_reg(ADDR_WINDOW_COUNT, 32'd0, "WINDOW_COUNT after a write");
    expect_reg(13'h000A, 32'h0, "unmapped address");
    expect_reg(ADDR_QUIET, 32'h0000_00C8, "QUIET field");

    // Every per-phase entry holds its own value, so each write reaches one entry alone
    for (int t = 0; t < PHASES; t++) begin
      reg_write_word(ADDR_START + 13'(t), 32'hFFFF_F800 | 32'((t * 29 + 5) % 2048));
      reg_write_word(ADDR_APOD + 13'(t), 32'hFFFF_FF00 | 32'((t * 7 + 3) % 256));
    end
    for (int word = 0; word < 8; word++)
      reg_write_word(ADDR_SCHEDULE + 13'(word), schedule_pattern(word));
    for (int t = 0; t < PHASES; t++) begin
      expect_reg(ADDR_START + 13'(t), 32'((t * 29 + 5) % 2048), "START entry");
      expect_reg(ADDR_APOD + 13'(t), 32'((t * 7 + 3) % 256), "APOD entry");
    end
    for (int word = 0; word < 8; word++)
      expect_reg(ADDR_SCHEDULE + 13'(word), schedule_pattern(word), "SCHEDULE word");

    // FLUSHING lasts QUIET cycles after an abort, up to the largest QUIET
    reg_write_word(ADDR_QUIET, 32'h0000_0FFF);
    abort_cycle = cycle;
    abort();
    wait_core(3900);
    expect_status(STATUS_FLUSHING, 0, "3,900 cycles into a flush with QUIET 4,095");
    wait_status_clear(STATUS_FLUSHING, 50, "flush with QUIET 4,095");
    if (cycle < abort_cycle + 4095)
      fail($sformatf("FLUSHING ended %0d cycles after the abort, QUIET is 4,095", cycle - abort_cycle));

    // Position, chip count and external hop
    sync_case(0, 4, 2, 1'b0);
    sync_case(1, 4, 3, 1'b0);
    sync_case(2, 4, 5, 1'b1);
    sync_case(3, 4, 4, 1'b0);
    sync_case(0, 2, 7, 1'b0);
    sync_case(1, 2, 2, 1'b0);
    sync_case(0, 1, 3, 1'b0);

    // Abort of a go that has not fired
    program_chain(0, 4, 255);
    go_count_before = go_count;
    arm();
    launch_count_before = launch_count;
    want_transmit       = 1'b1;
    while (launch_count == launch_count_before)
      wait_core(1);
    expect_status(STATUS_GO_WAIT, STATUS_CAPTURE, "waiting to fire");
    abort();
    wait_core(3 * 255 + 100);
    if (go_count != go_count_before)
      fail("sync_tx_go fired after the abort");
    if (launch_count != launch_count_before + 1)
      fail("go token launched again while the chip is not armed");
    want_transmit = 1'b0;
    wait_status_clear(STATUS_FLUSHING, 50, "flush after abort");

    // After a core reset no go until the host arms again
    program_chain(0, 4, 3);
    arm();
    wait_core(200);
    core_reset(8);
    set_chain(1, 0, 2);
    right_done          = 1'b1;
    go_count_before     = go_count;
    launch_count_before = launch_count;
    want_transmit       = 1'b1;
    wait_core(300);
    expect_status(STATUS_RESET_SEEN, STATUS_ARMED | STATUS_DONE, "after the core reset");
    program_chain(0, 4, 3);
    wait_core(100);
    if (go_count != go_count_before || launch_count != launch_count_before)
      fail("go after a core reset before ARM");
    clear_status();
    arm();
    wait_go(go_count_before, 2000);
    end_capture();
    want_transmit = 1'b0;

    // Exact length of FLUSHING after a core reset
    reset_flush(2);
    reset_flush(3);
  endtask

  // ==========================================================================
  // Reset test
  // ==========================================================================

  // rst_reg_n at one point of a write (0 just after req rises, 1 a cycle later, 2 with ack
  // seen and req high, 3 with req lowered and ack still high). Before the ack the bench
  // cannot tell whether the core has seen the request, so either value passes there.
  task automatic reg_reset_during_write(input int point, input logic [12:0] target, input logic [31:0] value);
    logic [31:0] old;
    logic [31:0] seen;
    longint      other;
    int          waited;
    reg_read_word(target, old);
    other = case_value(ADDR_APERTURE_BASE);
    host_edge();
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = target;
    reg_wdata = value;
    if (point == 1)
      host_edge();
    if (point >= 2) begin
      waited = 0;
      do begin
        host_edge();
        waited = waited + 1;
      end while (reg_ack !== 1'b1 && waited < REG_WAIT);
      if (point == 3) begin
        reg_req = 1'b0;
        host_edge();
      end
    end

    // The host is reset too, and the address lines wander to another register
    #(12.7);
    reg_reset_watch = 1'b1;
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    reg_addr  = ADDR_APERTURE_BASE;
    reg_wdata = 32'h0000_5A5A;
    repeat (3) @(posedge clk_reg);
    #(17.3);
    rst_reg_n = 1'b1;

    // Access in the first cycle after the reset
    reg_read_word(target, seen);
    if (point >= 2 && seen !== value)
      fail($sformatf("acknowledged write to %h reads %h after rst_reg_n, expected %h", target, seen, value));
    else if (seen !== old && seen !== value)
      fail($sformatf("write to %h cut by rst_reg_n left %h, neither old %h nor new %h", target, seen, old, value));
    if (other >= 0)
      expect_reg(ADDR_APERTURE_BASE, 32'(other) & 32'h0000_FFFF, "register beside a cut write");
    reg_write_word(target, old);
  endtask

  // Core reset while reg_ack is high, either once reg_req has fallen (held 0) or with
  // reg_req still high (held 1). The acknowledged access must not be served again after
  // the reset, so the next write must take effect and be acknowledged on its own.
  task automatic core_reset_after_ack(input bit write, input logic [12:0] address, input logic [31:0] value,
                                      input bit held, input real delay_ns, input int cycles,
                                      input int hold_edges, input logic [31:0] hop_value);
    int    waited;
    int    ack_edges;
    string what;
    if (held)
      what = $sformatf("access to %h, reg_req high", address);
    else
      what = $sformatf("access to %h, reg_req lowered", address);
    host_edge();
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_WAIT) begin
      host_edge();
      waited = waited + 1;
    end
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = value;
    waited = 0;
    do begin
      host_edge();
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < REG_WAIT);
    if (reg_ack !== 1'b1) begin
      reg_req = 1'b0;
      fail($sformatf("no reg_ack for the access to %h before the core reset", address));
      return;
    end
    if (write && reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata is %h after a write to %h, not zero", reg_rdata, address));
    if (!held)
      reg_req = 1'b0;

    // Core reset, then the handshake ends
    #(delay_ns);
    core_reset(cycles);
    if (ack_at_core_reset !== 1'b1)
      fail($sformatf("reg_ack was low as the core reset began (%s, %0.1f ns after reg_ack)", what, delay_ns));
    if (held) begin
      repeat (hold_edges)
        host_edge();
      if (reg_ack !== 1'b1)
        fail($sformatf("reg_ack fell after a core reset while reg_req was still high (%s)", what));
      reg_req = 1'b0;
    end
    waited = 0;
    do begin
      host_edge();
      waited = waited + 1;
    end while (reg_ack !== 1'b0 && waited < REG_WAIT);

    // Next access, with the core settling after its reset. An acknowledge left over from
    // the first access would reach this request in fewer than five clk_reg cycles.
    reg_write_word(ADDR_HOP, hop_value);
    ack_edges = int'((reg_ack_rose_at - reg_req_rose_at) / REG_PERIOD_NS);
    if (ack_edges < 5)
      fail($sformatf("HOP write after a core reset with reg_ack high (%s) acknowledged %0d clk_reg cycles after its request, at least 5",
                     what, ack_edges));
    expect_reg(ADDR_HOP, hop_value, $sformatf("write after a core reset with reg_ack high (%s)", what));
    expect_reg(ADDR_START + 13'd5, 32'd0, "START entry cleared by a core reset with reg_ack high");
    expect_status(STATUS_RESET_SEEN, 0, "core reset with reg_ack high");
  endtask

  task automatic test_resets();
    int late_cuts;
    open_case("single");
    bring_up();

    // Register port reset at four points of a write
    reg_reset_during_write(0, ADDR_HOP, 32'd17);
    reg_reset_during_write(1, ADDR_QUIET, 32'd77);
    reg_reset_during_write(2, ADDR_HOP, 32'd19);
    reg_reset_during_write(3, ADDR_QUIET, 32'd79);
    expect_status(STATUS_ARMED | STATUS_DONE, 0, "after register port resets");

    // Core reset during the capture, with echo and left words offered throughout
    start_window(0);
    while (u_echo0.taken < 400)
      wait_core(8);
    tx_reset(5);
    u_left.send_stray(48'hBAD0_0000_0002, 1, 0);
    core_reset(10);
    expect_status(STATUS_RESET_SEEN, STATUS_ARMED | STATUS_CAPTURE | STATUS_BUSY, "after a core reset in capture");
    expect_reg(ADDR_CHIP, 32'h01, "CHIP reset value");

    // Request made while the core is in reset
    fork
      core_reset(40);
      begin
        wait_core(6);
        expect_reg(ADDR_HOP, 32'd2, "read during a core reset");
      end
    join
    if (reg_ack_rose_at < core_release_at)
      fail("register request acknowledged while the core was in reset");
    if (u_left.stray_taken != 1)
      fail("exch_in does not take a word after the core reset");

    // Core reset between the core's access and the acknowledge
    // A reset after the clk_reg edge before the rise of reg_ack leaves the write served
    // once. The sweep must land at least once in that last cycle.
    late_cuts = 0;
    for (int offset = 0; offset < 14; offset++) begin
      fork
        reg_write_word(ADDR_HOP, 32'd40 + offset);
        begin
          @(posedge reg_req);
          #(offset * 16.1 + 1.3);
          core_reset(6);
        end
      join
      if (core_reset_at > reg_ack_rose_at - REG_PERIOD_NS) begin
        if (core_reset_at < reg_ack_rose_at)
          late_cuts = late_cuts + 1;
        expect_reg(ADDR_HOP, 32'd2, "write acknowledged before a core reset");
      end else begin
        expect_reg(ADDR_HOP, 32'd40 + offset, "first read after a write cut by a core reset");
        expect_reg(ADDR_HOP, 32'd40 + offset, "second read after a write cut by a core reset");
      end
    end
    if (late_cuts == 0)
      fail("no core reset landed in the clk_reg cycle before the rise of reg_ack");

    // Core reset with reg_ack high and reg_req lowered, at several points and lengths
    for (int i = 0; i < 9; i++) begin
      if (i % 3 == 0)
        core_reset_after_ack(1'b1, ADDR_HOP, 32'd3, 1'b0, 1.5 + 7.3 * i, 1 + i / 3, 0, 32'd40 + i);
      else if (i % 3 == 1)
        core_reset_after_ack(1'b0, ADDR_STATUS, 32'h0, 1'b0, 1.5 + 7.3 * i, 1 + i / 3, 0, 32'd40 + i);
      else
        core_reset_after_ack(1'b1, ADDR_START + 13'd5, 32'h0000_0123, 1'b0, 1.5 + 7.3 * i, 1 + i / 3, 0, 32'd40 + i);
    end

    // Core reset with reg_ack and reg_req high, which the host lowers some cycles later
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0)
        core_reset_after_ack(1'b1, ADDR_START + 13'd5, 32'h0000_0123, 1'b1, 3.1 + 11.9 * i, 1 + i % 3, 1 + 2 * i, 32'd50 + i);
      else
        core_reset_after_ack(1'b1, ADDR_STATUS, STATUS_RESET_SEEN, 1'b1, 3.1 + 11.9 * i, 1 + i % 3, 1 + 2 * i, 32'd50 + i);
    end
    u_right.watch();
    u_beam.watch();

    // Increment table kept, the rest programmed again, and a whole window
    check_table();
    program_chip(1'b0);
    clear_status();
    arm();
    set_chain(chips, position, hop);
    start_window(0);
    while (u_echo1.taken < 300)
      wait_core(8);
    other_reset_check = 1'b1;
    tx_reset(3);
    expect_status(STATUS_CAPTURE | STATUS_ARMED, STATUS_RESET_SEEN | STATUS_BUSY | STATUS_DROPPED,
                  "first access after rst_tx_n in the capture");

    // Register port reset in the capture, and an access in its first cycle after
    host_edge();
    #(12.7);
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #(17.3);
    rst_reg_n = 1'b1;
    expect_status(STATUS_CAPTURE | STATUS_ARMED, STATUS_RESET_SEEN | STATUS_BUSY | STATUS_DROPPED,
                  "first access after rst_reg_n in the capture");
    if (u_echo0.taken >= SAMPLES)
      fail("the capture ended before the register port reset, so the reset was not in the capture");
    other_reset_check = 1'b0;

    while (u_beam.received < beam_words / 2)
      wait_core(64);
    tx_reset(4);
    wait_window(600000);
    finish_window();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    int value;
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("cases=%s", text))
      case_root = text;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("period_ns=%s", text))
      core_period_ns = text.atoreal();
    u_echo0.group = 0;
    u_echo1.group = 1;
    u_echo2.group = 2;
    u_echo3.group = 3;
    u_echo0.seed  = seed;
    u_right.name  = "exch_out";
    u_beam.name   = "beam";
    u_right.configure(1'b1, 0, 1, -1, 0, 1);
    u_beam.configure(1'b0, 0, 1, -1, 0, 1);
    u_left.period_ps  = int'(core_period_ns * 1000.0 + 0.5);
    u_right.period_ps = u_left.period_ps;
    u_beam.period_ps  = u_left.period_ps;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_tx %0.3f ns, clk_reg %0.3f ns",
             test_name, seed, core_period_ns, TX_PERIOD_NS, REG_PERIOD_NS);

    // Power-up reset of all three domains
    #(97.11);
    rst_tx_n = 1'b1;
    #(4.26);
    rst_core_n = 1'b1;
    #(12.53);
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_tx);
    tx_on = 1'b1;
    wait_core(4);
    checks_on = 1'b1;
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_status(STATUS_RESET_SEEN, STATUS_ARMED | STATUS_DONE | STATUS_CAPTURE | STATUS_BUSY, "after power-up");
    expect_reg(ADDR_WINDOW_CYCLES, 32'd0, "WINDOW_CYCLES after power-up");
    expect_reg(ADDR_WINDOW_COUNT, 32'd0, "WINDOW_COUNT after power-up");

    // An if chain rather than a case, which Icarus does not take on strings
    if (test_name == "workload")
      test_workload();
    else if (test_name == "stalls")
      test_stalls();
    else if (test_name == "oddinc")
      test_plain("oddinc_k1");
    else if (test_name == "backtoback")
      test_backtoback();
    else if (test_name == "late")
      test_late();
    else if (test_name == "positions")
      test_positions();
    else if (test_name == "windowend")
      test_windowend();
    else if (test_name == "abort")
      test_abort();
    else if (test_name == "sync")
      test_sync();
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "single")
      test_single();
    else
      fatal($sformatf("unknown test %s", test_name));

    wait_core(100);
    if (tx_checked < 100)
      fail("the transmit bus was hardly checked");
    $display("FIGURE tx_latency_cycles %0d", tx_latency);
    errors = errors + model_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
