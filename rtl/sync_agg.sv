// ============================================================================
// sync_agg.sv  Window state, done chain and transmit release
// ============================================================================

module sync_agg
  import das_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,

  // Configuration and commands
  input  logic [2:0]         cfg_chip_count,
  input  logic [1:0]         cfg_chip_position,
  input  logic [7:0]         cfg_hop,
  input  logic [11:0]        cfg_quiet,
  input  logic               cmd_abort,
  input  logic               cmd_arm,

  // Sync chain
  input  logic               sync_tx_req,
  output logic               sync_tx_go,
  input  logic               sync_done_in,
  output logic               sync_done_out,
  input  logic               sync_go_in,
  output logic               sync_go_out,

  // Core units
  input  logic [GROUPS-1:0]  capture_done,
  input  logic               prepared,
  input  logic               flush_done,
  input  logic               window_end,
  input  logic               word_seen,
  output logic               bc_capture,
  output logic               window_open,
  output logic               open_next,
  output logic               window_next,
  output logic               keep,

  // Status
  output logic [5:0]         status_live,
  output logic               config_locked,
  output logic [31:0]        window_cycles,
  output logic [31:0]        window_count
);

  typedef enum logic [2:0] {
    WIN_FLUSH,
    WIN_IDLE,
    WIN_GO_WAIT,
    WIN_CAPTURE,
    WIN_WINDOW
  } window_t;

  window_t      state;
  window_t      state_next;
  logic         armed;
  logic         done;
  logic         done_in_seen;
  logic         go_in_seen;
  logic         first_chip;
  logic         last_chip;
  logic         single_chip;
  logic [2:0]   position;
  logic [1:0]   hops;
  logic [7:0]   hop;
  logic [9:0]   go_delay;
  logic [9:0]   go_count;
  logic [9:0]   hold_limit;
  logic [9:0]   hold_count;
  logic         hold_ready;
  logic         hold_met;
  logic [11:0]  quiet_count;
  logic         quiet_met;
  logic         launch;
  logic         fire;
  logic         window_start;

  // ==========================================================================
  // Chain position
  // ==========================================================================

  assign position    = {1'b0, cfg_chip_position};
  assign first_chip  = cfg_chip_position == 2'd0;
  assign single_chip = cfg_chip_count <= 3'd1;
  assign last_chip   = position + 3'd1 >= cfg_chip_count;

  // Go delay, hops to the last chip times the hop latency. The product is
  // registered, as the configuration holds still while it is used. A HOP below
  // the two cycles of a direct wire counts as 2.
  assign hops = last_chip ? 2'd0 : 2'(cfg_chip_count - 3'd1 - position);
  assign hop  = (cfg_hop[7:1] == 7'd0) ? 8'd2 : cfg_hop;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      go_delay <= '0;
    end else begin
      go_delay <= (hops[0] ? 10'(hop) : 10'd0) + (hops[1] ? {1'b0, hop, 1'b0} : 10'd0);
    end
  end

  // ==========================================================================
  // Window state
  // ==========================================================================

  assign done      = (state == WIN_IDLE) & armed;
  assign quiet_met = quiet_count >= cfg_quiet;

  // Chip 0 launches the token once every chip is done. Later chips take and
  // forward a token only while they are done themselves.
  assign launch = first_chip ? (sync_tx_req & done & (single_chip | (done_in_seen & hold_met)))
                             : (done & go_in_seen);
  assign fire   = (launch & (go_delay == '0)) | ((state == WIN_GO_WAIT) & (go_count == 10'd1));

  always_comb begin
    state_next = state;
    unique case (state)
      WIN_FLUSH: begin
        if (quiet_met && flush_done) begin
          state_next = WIN_IDLE;
        end
      end
      WIN_IDLE: begin
        if (fire) begin
          state_next = WIN_CAPTURE;
        end else if (launch) begin
          state_next = WIN_GO_WAIT;
        end
      end
      WIN_GO_WAIT: begin
        if (fire) begin
          state_next = WIN_CAPTURE;
        end
      end
      WIN_CAPTURE: begin
        if (window_start) begin
          state_next = WIN_WINDOW;
        end
      end
      WIN_WINDOW: begin
        if (window_end) begin
          state_next = WIN_FLUSH;
        end
      end
    endcase
    if (cmd_abort) begin
      state_next = WIN_FLUSH;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= WIN_FLUSH;
      armed <= 1'b0;
    end else begin
      state <= state_next;
      armed <= cmd_arm | (armed & ~cmd_abort);
    end
  end

  // Go count from the launch to the pulse
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      go_count <= '0;
    end else if (launch) begin
      go_count <= go_delay;
    end else if (state == WIN_GO_WAIT) begin
      go_count <= go_count - 10'd1;
    end
  end

  // Quiet time since the abort or window end and the last left word
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (cmd_abort || word_seen || state != WIN_FLUSH) begin
      quiet_count <= '0;
    end else if (!(&quiet_count)) begin
      quiet_count <= quiet_count + 12'd1;
    end
  end

  // ==========================================================================
  // Launch hold
  // ==========================================================================

  // Chip 0 launches only after its request, its done and the registered done
  // chain have been high for (N-1) H + 1 cycles in a row, because the done chain
  // can still show a chip from before its abort. The compare is registered one
  // cycle ahead, so the sync ports do not reach it.
  assign hold_ready = sync_tx_req & done & done_in_seen;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hold_limit <= '0;
      hold_count <= '0;
      hold_met   <= 1'b0;
    end else begin
      hold_limit <= go_delay - 10'd1;
      if (!hold_ready) begin
        hold_count <= '0;
      end else if (!(&hold_count)) begin
        hold_count <= hold_count + 10'd1;
      end
      hold_met <= hold_ready & (hold_count >= hold_limit);
    end
  end

  // ==========================================================================
  // Sync chain registers
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      done_in_seen  <= 1'b0;
      go_in_seen    <= 1'b0;
      sync_done_out <= 1'b0;
      sync_go_out   <= 1'b0;
      sync_tx_go    <= 1'b0;
    end else begin
      done_in_seen  <= sync_done_in;
      go_in_seen    <= sync_go_in;
      sync_done_out <= done & (last_chip | sync_done_in);
      sync_go_out   <= launch & ~cmd_abort;
      sync_tx_go    <= fire & ~cmd_abort;
    end
  end

  // ==========================================================================
  // Unit controls
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bc_capture  <= 1'b0;
      window_open <= 1'b0;
    end else begin
      bc_capture  <= state_next == WIN_CAPTURE;
      window_open <= window_start;
    end
  end

  // The left port closes from the transmit pulse until the window starts.
  assign open_next   = state_next != WIN_CAPTURE;
  assign window_next = state_next == WIN_WINDOW;
  assign keep        = state == WIN_WINDOW;

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  // The counters take their enables from registered state only, so the sync
  // ports do not reach their carry chains.
  assign window_start = (state == WIN_CAPTURE) & (&capture_done) & prepared & ~cmd_abort;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      window_cycles <= '0;
      window_count  <= '0;
    end else begin
      if (window_start) begin
        window_cycles <= '0;
      end else if (state == WIN_WINDOW) begin
        window_cycles <= window_cycles + 32'd1;
      end
      if (state == WIN_WINDOW && window_end && !cmd_abort) begin
        window_count <= window_count + 32'd1;
      end
    end
  end

  assign status_live   = {state == WIN_GO_WAIT, state == WIN_FLUSH, state == WIN_WINDOW,
                          state == WIN_CAPTURE, armed, done};
  assign config_locked = (state == WIN_CAPTURE) | (state == WIN_WINDOW) | (state == WIN_GO_WAIT);

endmodule
