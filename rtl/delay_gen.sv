// ============================================================================
// delay_gen.sv  Delay and apodization generator with the increment table
// ============================================================================

module delay_gen
  import das_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Configuration
  input  logic [PHASES-1:0][INDEX_W-1:0]    cfg_start,
  input  logic [PHASES-1:0][WEIGHT_W-1:0]   cfg_apod,
  input  logic [15:0]                       cfg_aperture_base,
  input  logic [15:0]                       cfg_aperture_slope,

  // Sequencing
  input  logic                              abort,
  input  logic                              prepare,
  input  logic                              step,
  output logic                              prepared,

  // Broadcast, stage S0
  output logic [INDEX_W-1:0]                bc_index,
  output logic                              bc_inc,
  output logic [WEIGHT_W-1:0]               bc_weight_even,
  output logic [WEIGHT_W-1:0]               bc_weight_odd,
  output logic                              bc_read,
  output logic                              bc_first,

  // Increment table access from the register port
  input  logic                              table_req,
  input  logic                              table_write,
  input  logic [10:0]                       table_addr,
  input  logic [31:0]                       table_wdata,
  output logic                              table_ack,
  output logic [31:0]                       table_rdata
);

  typedef enum logic [2:0] {
    GEN_IDLE,
    GEN_FETCH,
    GEN_LOAD,
    GEN_PRESENT,
    GEN_SWEEP,
    GEN_TAIL
  } gen_t;

  gen_t                              state;
  logic [5:0]                        phase;
  logic [SWEEP_W-1:0]                sweep;
  logic                              present;
  logic                              sweep_end;
  logic                              load_current;

  // Table fetch for the next sweep
  logic                              fetch_issue;
  logic [SWEEP_W-1:0]                fetch_sweep;
  logic                              fetch_sent;
  logic                              fetch_held;
  logic                              fetch_even;
  logic                              fetch_odd;
  logic [MEM_ADDR_W-1:0]             fetch_addr;

  // Register port access
  logic                              table_issue;
  logic                              table_sent;
  logic                              table_odd;
  logic [MEM_ADDR_W-1:0]             table_word;

  // Table macros
  logic                              even_read;
  logic                              even_write;
  logic [MEM_ADDR_W-1:0]             even_addr;
  logic [MEM_DATA_W-1:0]             even_rdata;
  logic                              odd_read;
  logic                              odd_write;
  logic [MEM_ADDR_W-1:0]             odd_addr;
  logic [MEM_DATA_W-1:0]             odd_rdata;
  logic [MEM_DATA_W-1:0]             table_mask;
  logic [MEM_DATA_W-1:0]             even_word;
  logic [MEM_DATA_W-1:0]             odd_word;
  logic [MEM_DATA_W-1:0]             read_word;

  // Increment words of this sweep and the next
  logic [DEPTHS_PER_READ-1:0][PHASES-1:0] next_inc;
  logic [DEPTHS_PER_READ-1:0][PHASES-1:0] current_inc;
  logic                              next_clk;
  logic                              current_clk;

  // Tau rotator
  logic [PHASES-1:0][INDEX_W-1:0]    rotator;
  logic                              rotator_clk;
  logic [INDEX_W-1:0]                tau;
  logic [INDEX_W-1:0]                tau_next;

  // Half-aperture accumulators, one per depth of the sweep
  logic [DEPTHS_PER_READ-1:0][APERTURE_W-1:0] aperture;
  logic [APERTURE_W-1:0]             aperture_step;

  // Phase values
  logic                              inc_even;
  logic                              inc_odd;
  logic [5:0]                        distance;
  logic [WEIGHT_W-1:0]               apod;
  logic                              even_inside;
  logic                              odd_inside;
  logic                              even_in_range;
  logic                              odd_in_range;
  logic [WEIGHT_W-1:0]               weight_even;
  logic [WEIGHT_W-1:0]               weight_odd;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The first phase is placed in S0 before the window starts. Every later phase
  // enters S0 on the top's copy of advance.
  assign present      = (state == GEN_PRESENT) | ((state == GEN_SWEEP) & step);
  assign sweep_end    = present & (phase == 6'(PHASES - 1));
  assign load_current = (state == GEN_LOAD) | sweep_end;
  assign prepared     = state == GEN_SWEEP;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= GEN_IDLE;
      phase <= '0;
      sweep <= '0;
    end else if (abort) begin
      state <= GEN_IDLE;
    end else begin
      unique case (state)
        GEN_IDLE: begin
          if (prepare) begin
            state <= GEN_FETCH;
            phase <= '0;
            sweep <= '0;
          end
        end
        GEN_FETCH: begin
          if (fetch_held) begin
            state <= GEN_LOAD;
          end
        end
        GEN_LOAD: begin
          state <= GEN_PRESENT;
        end
        GEN_PRESENT: begin
          state <= GEN_SWEEP;
          phase <= phase + 6'd1;
        end
        GEN_SWEEP: begin
          if (step) begin
            phase <= phase + 6'd1;
            if (sweep_end && sweep == SWEEP_W'(SWEEPS - 1)) begin
              state <= GEN_TAIL;
            end else if (sweep_end) begin
              sweep <= sweep + SWEEP_W'(1);
            end
          end
        end
        GEN_TAIL: begin
          if (step) begin
            state <= GEN_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Table fetch and register port access
  // ==========================================================================

  // The fetch of the next sweep's words is issued the cycle after it is due and
  // goes first. A register port access waits at most for that one read.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fetch_issue <= 1'b0;
      fetch_sweep <= '0;
    end else if (abort) begin
      fetch_issue <= 1'b0;
    end else if (state == GEN_IDLE && prepare) begin
      fetch_issue <= 1'b1;
      fetch_sweep <= '0;
    end else if (load_current && fetch_sweep != SWEEP_W'(SWEEPS - 1)) begin
      fetch_issue <= 1'b1;
      fetch_sweep <= fetch_sweep + SWEEP_W'(1);
    end else begin
      fetch_issue <= 1'b0;
    end
  end

  assign table_issue = table_req & ~table_sent & ~table_ack & ~fetch_issue;
  assign table_odd   = table_addr[1];
  assign table_word  = table_addr[10:2];
  assign table_mask  = table_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  if (DEPTHS_PER_READ == 2) begin : g_fetch_pair
    // Both words of the depth pair sit at the same address.
    assign fetch_even = fetch_issue;
    assign fetch_odd  = fetch_issue;
    assign fetch_addr = fetch_sweep[MEM_ADDR_W-1:0];
  end else begin : g_fetch_single
    // One depth per sweep, alternating between the even and odd tables
    assign fetch_even = fetch_issue & ~fetch_sweep[0];
    assign fetch_odd  = fetch_issue & fetch_sweep[0];
    assign fetch_addr = fetch_sweep[MEM_ADDR_W:1];
  end

  assign even_read  = fetch_even | (table_issue & ~table_write & ~table_odd);
  assign even_write = table_issue & table_write & ~table_odd;
  assign even_addr  = fetch_even ? fetch_addr : table_word;
  assign odd_read   = fetch_odd | (table_issue & ~table_write & table_odd);
  assign odd_write  = table_issue & table_write & table_odd;
  assign odd_addr   = fetch_odd ? fetch_addr : table_word;

  sram_512x64 u_table_even (
    .clk   (clk_core),
    .read  (even_read),
    .write (even_write),
    .addr  (even_addr),
    .wdata ({table_wdata, table_wdata}),
    .wmask (table_mask),
    .rdata (even_rdata)
  );

  sram_512x64 u_table_odd (
    .clk   (clk_core),
    .read  (odd_read),
    .write (odd_write),
    .addr  (odd_addr),
    .wdata ({table_wdata, table_wdata}),
    .wmask (table_mask),
    .rdata (odd_rdata)
  );

  // The macro output is late in the cycle, so it goes straight into a register.
  always_ff @(posedge clk_core) begin
    even_word <= even_rdata;
    odd_word  <= odd_rdata;
  end

  // A read issued in cycle n is in even_word and odd_word in cycle n+2.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fetch_sent <= 1'b0;
      fetch_held <= 1'b0;
      table_sent <= 1'b0;
      table_ack  <= 1'b0;
    end else begin
      fetch_sent <= fetch_issue & ~abort;
      fetch_held <= fetch_sent & ~abort;
      table_sent <= table_issue;
      table_ack  <= table_sent;
    end
  end

  // Read data stays in the output registers during the acknowledge cycle.
  assign read_word   = table_odd ? odd_word : even_word;
  assign table_rdata = table_addr[0] ? read_word[63:32] : read_word[31:0];

  // ==========================================================================
  // Increment words
  // ==========================================================================

  clock_gate u_next_gate (
    .clk         (clk_core),
    .enable      (fetch_held),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  clock_gate u_current_gate (
    .clk         (clk_core),
    .enable      (load_current),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  if (DEPTHS_PER_READ == 2) begin : g_next_pair
    always_ff @(posedge next_clk) begin
      next_inc[0] <= even_word;
      next_inc[1] <= odd_word;
    end
  end else begin : g_next_single
    logic sent_odd;
    logic held_odd;

    // Table of the fetched word
    always_ff @(posedge clk_core) begin
      sent_odd <= fetch_sweep[0];
      held_odd <= sent_odd;
    end

    always_ff @(posedge next_clk) begin
      next_inc[0] <= held_odd ? odd_word : even_word;
    end
  end

  always_ff @(posedge current_clk) begin
    current_inc <= next_inc;
  end

  // ==========================================================================
  // Phase values
  // ==========================================================================

  // Sweep 0 starts from the START registers, later sweeps from the rotator head.
  assign tau      = (sweep == '0) ? cfg_start[phase] : rotator[0];
  assign inc_even = current_inc[0][phase];
  assign apod     = cfg_apod[phase];
  assign distance = phase[5] ? phase - 6'd31 : 6'd31 - phase;

  if (DEPTHS_PER_READ == 2) begin : g_pair
    assign inc_odd       = current_inc[1][phase];
    assign tau_next      = tau + INDEX_W'(inc_even) + INDEX_W'(inc_odd);
    assign odd_in_range  = ~tau[INDEX_W-1] & ~(inc_even & (&tau[INDEX_W-2:0]));
    assign odd_inside    = aperture[1][APERTURE_W-1:8] >= (APERTURE_W-8)'(distance);
    assign weight_odd    = (odd_in_range & odd_inside) ? apod : '0;
    assign aperture_step = APERTURE_W'({cfg_aperture_slope, 1'b0});
  end else begin : g_single
    assign inc_odd       = 1'b0;
    assign tau_next      = tau + INDEX_W'(inc_even);
    assign odd_in_range  = 1'b0;
    assign odd_inside    = 1'b0;
    assign weight_odd    = '0;
    assign aperture_step = APERTURE_W'(cfg_aperture_slope);
  end

  assign even_in_range = ~tau[INDEX_W-1];
  assign even_inside   = aperture[0][APERTURE_W-1:8] >= (APERTURE_W-8)'(distance);
  assign weight_even   = (even_in_range & even_inside) ? apod : '0;

  // Tau rotator, head entry out and updated entry in at the tail
  clock_gate u_rotator_gate (
    .clk         (clk_core),
    .enable      (present),
    .test_enable (scan_en),
    .gated_clk   (rotator_clk)
  );

  always_ff @(posedge rotator_clk) begin
    rotator <= {tau_next, rotator[PHASES-1:1]};
  end

  // Half-aperture of each depth, base plus depth times slope
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      aperture <= '0;
    end else if (state == GEN_LOAD) begin
      for (int depth = 0; depth < DEPTHS_PER_READ; depth++) begin
        aperture[depth] <= APERTURE_W'(cfg_aperture_base) + APERTURE_W'(depth) * APERTURE_W'(cfg_aperture_slope);
      end
    end else if (sweep_end) begin
      for (int depth = 0; depth < DEPTHS_PER_READ; depth++) begin
        aperture[depth] <= aperture[depth] + aperture_step;
      end
    end
  end

  // ==========================================================================
  // Stage S0
  // ==========================================================================

  // The tail's first phase restarts the row with first set and no read, so the
  // last drains leave. Every other step outside a sweep presents an idle phase.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bc_index       <= '0;
      bc_inc         <= 1'b0;
      bc_weight_even <= '0;
      bc_weight_odd  <= '0;
      bc_read        <= 1'b0;
      bc_first       <= 1'b0;
    end else if (abort) begin
      bc_index       <= '0;
      bc_inc         <= 1'b0;
      bc_weight_even <= '0;
      bc_weight_odd  <= '0;
      bc_read        <= 1'b0;
      bc_first       <= 1'b0;
    end else if (present) begin
      bc_index       <= tau;
      bc_inc         <= inc_even & (DEPTHS_PER_READ == 2);
      bc_weight_even <= weight_even;
      bc_weight_odd  <= weight_odd;
      bc_read        <= 1'b1;
      bc_first       <= phase == '0;
    end else if (step) begin
      bc_index       <= '0;
      bc_inc         <= 1'b0;
      bc_weight_even <= '0;
      bc_weight_odd  <= '0;
      bc_read        <= 1'b0;
      bc_first       <= state == GEN_TAIL;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  step_while_loading: assert property (@(posedge clk_core) disable iff (!rst_n)
    !(step && (state == GEN_FETCH || state == GEN_LOAD || state == GEN_PRESENT)));
  fetch_in_time: assert property (@(posedge clk_core) disable iff (!rst_n)
    !(sweep_end && (fetch_issue || fetch_sent || fetch_held)));

endmodule
