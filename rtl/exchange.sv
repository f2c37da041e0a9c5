// ============================================================================
// exchange.sv  Advance control, injection and the exchange queues
// ============================================================================

module exchange
  import das_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Window control
  input  logic                    abort,
  input  logic                    window_open,
  input  logic                    open_next,
  input  logic                    window_next,
  input  logic                    keep,
  output logic                    flush_done,
  output logic                    window_end,
  output logic                    word_seen,

  // Phase schedule
  input  logic [PHASES-1:0][3:0]  cfg_schedule,

  // Phase pipeline
  output logic                    advance,
  output logic                    step,
  output logic [WORD_W-1:0]       row_in,
  input  logic [WORD_W-1:0]       row_exit,
  input  logic [WORD_W-1:0]       drain_exit,

  // Left chip
  input  logic [WORD_W-1:0]       exch_in_data,
  input  logic                    exch_in_valid,
  output logic                    exch_in_ready,

  // Right chip
  output logic [WORD_W-1:0]       exch_out_data,
  output logic                    exch_out_valid,
  input  logic                    exch_out_ready,

  // Finished columns
  output logic [WORD_W-1:0]       beam_data,
  output logic                    beam_valid,
  input  logic                    beam_ready
);

  localparam int LEFT_CREDIT_W  = $clog2(HEAD_WORDS + 2);
  localparam int QUEUE_CREDIT_W = $clog2(QUEUE_CAPACITY + 1);

  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_FLUSH,
    PLAN_FILL,
    PLAN_SWEEP,
    PLAN_TAIL,
    PLAN_END
  } plan_t;

  // Plan of the next advance, counted at the slot stage
  plan_t                      plan;
  logic [5:0]                 plan_count;
  logic [SWEEP_W-1:0]         plan_sweep;

  // Decision of this cycle
  logic [3:0]                 entry;
  logic [3:0]                 entry_after;
  logic                       in_fill;
  logic                       in_sweep;
  logic                       in_tail;
  logic                       first_sweep;
  logic                       phase_zero;
  logic                       phase_last;
  logic                       exit_right;
  logic                       exit_beam;
  logic                       drain_beam;
  logic                       exit_live;
  logic                       drain_live;
  logic                       want_inject;
  logic                       inject_after;
  logic                       want_right;
  logic                       want_beam;
  logic                       left_ok;
  logic                       right_ok;
  logic                       beam_ok;
  logic                       go;

  // Actions on their way to the advance edge
  logic                       after_next;
  logic                       right_next;
  logic                       beam_next;
  logic                       drain_next;
  logic                       after_now;
  logic                       right_now;
  logic                       beam_now;
  logic                       drain_now;

  // Injection register control
  logic                       inject_wait;
  logic                       head_ready;
  logic                       pop;

  // Credits
  logic [LEFT_CREDIT_W-1:0]   left_credit;
  logic [QUEUE_CREDIT_W-1:0]  right_credit;
  logic [QUEUE_CREDIT_W-1:0]  beam_credit;
  logic                       left_clear;
  logic                       arrive_now;
  logic                       arrive_next;
  logic                       right_taken;
  logic                       beam_taken;

  logic [WORD_W-1:0]          head_data;
  logic                       fifo_empty;

  // ==========================================================================
  // Left FIFO
  // ==========================================================================

  // The FIFO and its credits are emptied whenever no window is open, so a
  // stray word that arrives in the cycle a window ends, or a word accepted in
  // a window and never injected, cannot stay for the next window.
  assign left_clear = abort | ~keep;

  exchange_fifo u_left_fifo (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (left_clear),
    .open_next     (open_next),
    .window_next   (window_next),
    .keep          (keep),
    .exch_in_data  (exch_in_data),
    .exch_in_valid (exch_in_valid),
    .exch_in_ready (exch_in_ready),
    .word_seen     (word_seen),
    .pop           (pop),
    .head_data     (head_data),
    .arrive_now    (arrive_now),
    .arrive_next   (arrive_next),
    .head_ready    (head_ready),
    .empty         (fifo_empty)
  );

  // ==========================================================================
  // Advance decision
  // ==========================================================================

  // The slot stage takes phase p at this advance. The injection register must
  // hold its left word by then, and is loaded with the word of phase p+1 after it.
  assign entry       = cfg_schedule[plan_count];
  assign entry_after = cfg_schedule[plan_count + 6'd1];
  assign in_fill     = plan == PLAN_FILL;
  assign in_sweep    = plan == PLAN_SWEEP;
  assign in_tail     = plan == PLAN_TAIL;
  assign first_sweep = plan_sweep == '0;
  assign phase_zero  = plan_count == '0;
  assign phase_last  = plan_count == 6'(PHASES - 1);

  // Schedule entry priority
  assign exit_right  = entry[SCHED_EXIT_RIGHT];
  assign exit_beam   = entry[SCHED_EXIT_BEAM] & ~entry[SCHED_EXIT_RIGHT];
  assign drain_beam  = entry[SCHED_DRAIN_BEAM] & ~entry[SCHED_EXIT_BEAM];

  // The first sweep's phase-0 exit and drains belong to no sweep. The tail keeps
  // only its phase-0 exit and its drains.
  assign exit_live   = (in_sweep & ~(first_sweep & phase_zero)) | (in_tail & phase_zero);
  assign drain_live  = (in_sweep & ~first_sweep) | in_tail;

  assign want_inject  = in_sweep & ~phase_zero & entry[SCHED_INJECT];
  assign inject_after = in_sweep & ~phase_last & entry_after[SCHED_INJECT];
  assign want_right   = exit_live & exit_right;
  assign want_beam    = (exit_live & exit_beam) | (drain_live & drain_beam);

  // Credits count words already committed, so three decisions in flight never
  // oversubscribe a queue or the left FIFO.
  assign left_ok  = ~want_inject | (left_credit != '0) | arrive_now;
  assign right_ok = ~want_right | (right_credit != '0);
  assign beam_ok  = ~want_beam | (beam_credit != '0);

  // The first fill advance is decided in the window's first cycle.
  assign go = (plan == PLAN_FLUSH) | ((plan == PLAN_IDLE) & window_open) |
              ((in_fill | in_sweep | in_tail) & left_ok & right_ok & beam_ok);

  // Plan sequence
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      plan       <= PLAN_FLUSH;
      plan_count <= '0;
      plan_sweep <= '0;
    end else if (abort) begin
      plan       <= PLAN_FLUSH;
      plan_count <= '0;
    end else begin
      unique case (plan)
        PLAN_IDLE: begin
          if (window_open) begin
            plan       <= PLAN_FILL;
            plan_count <= 6'd1;
          end
        end
        PLAN_FLUSH: begin
          if (plan_count == 6'(FLUSH_ADVANCES - 1)) begin
            plan       <= PLAN_IDLE;
            plan_count <= '0;
          end else begin
            plan_count <= plan_count + 6'd1;
          end
        end
        PLAN_FILL: begin
          if (go && plan_count == 6'(FILL_ADVANCES - 1)) begin
            plan       <= PLAN_SWEEP;
            plan_count <= '0;
            plan_sweep <= '0;
          end else if (go) begin
            plan_count <= plan_count + 6'd1;
          end
        end
        PLAN_SWEEP: begin
          if (go) begin
            plan_count <= plan_count + 6'd1;
            if (phase_last && plan_sweep == SWEEP_W'(SWEEPS - 1)) begin
              plan <= PLAN_TAIL;
            end else if (phase_last) begin
              plan_sweep <= plan_sweep + SWEEP_W'(1);
            end
          end
        end
        PLAN_TAIL: begin
          if (go && plan_count == 6'(TAIL_PHASES - 1)) begin
            plan       <= PLAN_END;
            plan_count <= '0;
          end else if (go) begin
            plan_count <= plan_count + 6'd1;
          end
        end
        PLAN_END: begin
          if (window_end) begin
            plan <= PLAN_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Advance pipeline
  // ==========================================================================

  // advance is the copy that the partitions register once more; step is the top's
  // own copy, delayed by the same two registers.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
      step    <= 1'b0;
    end else begin
      advance <= go;
      step    <= advance;
    end
  end

  // An abort cancels the actions in flight but not the advances, which the
  // partitions have already registered.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      after_next <= 1'b0;
      right_next <= 1'b0;
      beam_next  <= 1'b0;
      drain_next <= 1'b0;
      after_now  <= 1'b0;
      right_now  <= 1'b0;
      beam_now   <= 1'b0;
      drain_now  <= 1'b0;
    end else if (abort) begin
      after_next <= 1'b0;
      right_next <= 1'b0;
      beam_next  <= 1'b0;
      drain_next <= 1'b0;
      after_now  <= 1'b0;
      right_now  <= 1'b0;
      beam_now   <= 1'b0;
      drain_now  <= 1'b0;
    end else begin
      after_next <= go & inject_after;
      right_next <= go & want_right;
      beam_next  <= go & want_beam;
      drain_next <= ~(exit_live & exit_beam);
      after_now  <= after_next;
      right_now  <= right_next;
      beam_now   <= beam_next;
      drain_now  <= drain_next;
    end
  end

  // Injection register, slot -1 of the row
  // Once the slot stage has taken a phase, the register takes the next phase's
  // left word as soon as it reaches the head, or zero for a phase that injects
  // none. Loading ahead of the next advance saves a cycle of exchange latency.
  assign pop = head_ready & ((step & after_now) | inject_wait);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      row_in      <= '0;
      inject_wait <= 1'b0;
    end else if (abort) begin
      row_in      <= '0;
      inject_wait <= 1'b0;
    end else begin
      if (pop) begin
        row_in <= head_data;
      end else if (step) begin
        row_in <= '0;
      end
      inject_wait <= ~head_ready & ((step & after_now) | inject_wait);
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // The left credit is cleared with the left FIFO, so the credits of words
  // that a window accepted and never injected leave with them.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      left_credit <= '0;
    end else if (left_clear) begin
      left_credit <= '0;
    end else begin
      left_credit <= left_credit + LEFT_CREDIT_W'(arrive_now) + LEFT_CREDIT_W'(arrive_next) - LEFT_CREDIT_W'(go & want_inject);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      right_credit <= QUEUE_CREDIT_W'(QUEUE_CAPACITY);
      beam_credit  <= QUEUE_CREDIT_W'(QUEUE_CAPACITY);
    end else if (abort) begin
      right_credit <= QUEUE_CREDIT_W'(QUEUE_CAPACITY);
      beam_credit  <= QUEUE_CREDIT_W'(QUEUE_CAPACITY);
    end else begin
      right_credit <= right_credit + QUEUE_CREDIT_W'(right_taken) - QUEUE_CREDIT_W'(go & want_right);
      beam_credit  <= beam_credit + QUEUE_CREDIT_W'(beam_taken) - QUEUE_CREDIT_W'(go & want_beam);
    end
  end

  // ==========================================================================
  // Right and beam queues
  // ==========================================================================

  word_queue u_right_queue (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (abort),
    .write      (right_now),
    .write_data (row_exit),
    .out_valid  (exch_out_valid),
    .out_data   (exch_out_data),
    .out_ready  (exch_out_ready),
    .out_taken  (right_taken)
  );

  word_queue u_beam_queue (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (abort),
    .write      (beam_now),
    .write_data (drain_now ? drain_exit : row_exit),
    .out_valid  (beam_valid),
    .out_data   (beam_data),
    .out_ready  (beam_ready),
    .out_taken  (beam_taken)
  );

  // ==========================================================================
  // Window status
  // ==========================================================================

  assign flush_done = (plan == PLAN_IDLE) & ~advance & ~step;
  assign window_end = (plan == PLAN_END) & ~advance & ~step &
                      (right_credit == QUEUE_CREDIT_W'(QUEUE_CAPACITY)) &
                      (beam_credit == QUEUE_CREDIT_W'(QUEUE_CAPACITY));

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Queue writes move on the partitions' edge, and the slot stage never takes an
  // injecting phase before its left word is in the injection register.
  action_on_advance: assert property (@(posedge clk_core) disable iff (!rst_n)
    !((after_now || right_now || beam_now) && !step));
  left_underflow: assert property (@(posedge clk_core) disable iff (!rst_n)
    !(step && inject_wait));

  // A word can wait in the injection register before its advance is decided.
  left_credit_range: assert property (@(posedge clk_core) disable iff (!rst_n)
    left_credit <= LEFT_CREDIT_W'(HEAD_WORDS + 1));

  right_credit_range: assert property (@(posedge clk_core) disable iff (!rst_n)
    right_credit <= QUEUE_CREDIT_W'(QUEUE_CAPACITY));
  beam_credit_range: assert property (@(posedge clk_core) disable iff (!rst_n)
    beam_credit <= QUEUE_CREDIT_W'(QUEUE_CAPACITY));
  window_from_empty: assert property (@(posedge clk_core) disable iff (!rst_n)
    !(window_open && !fifo_empty));

endmodule
