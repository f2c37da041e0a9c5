// ============================================================================
// word_queue.sv  Register queue with a registered output word
// ============================================================================

module word_queue
  import das_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,

  // Write side, one word per advance
  input  logic              write,
  input  logic [WORD_W-1:0] write_data,

  // Output port
  output logic              out_valid,
  output logic [WORD_W-1:0] out_data,
  input  logic              out_ready,
  output logic              out_taken
);

  localparam int PTR_W = $clog2(QUEUE_WORDS);

  logic [PTR_W-1:0]                  write_ptr;
  logic [PTR_W-1:0]                  read_ptr;
  logic [PTR_W:0]                    stored;
  logic [QUEUE_WORDS-1:0][WORD_W-1:0] entry;
  logic [QUEUE_WORDS-1:0]            entry_clk;
  logic                              out_free;
  logic                              store_empty;
  logic                              to_out;
  logic                              to_store;
  logic                              from_store;

  // Routing of this cycle's word
  assign out_taken   = out_valid & out_ready;
  assign out_free    = ~out_valid | out_ready;
  assign store_empty = stored == '0;
  assign from_store  = out_free & ~store_empty;
  assign to_out      = write & out_free & store_empty;
  assign to_store    = write & ~to_out;

  // Storage entries, one clock gate each
  for (genvar index = 0; index < QUEUE_WORDS; index++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (to_store & (write_ptr == PTR_W'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [WORD_W-1:0] word;

    always_ff @(posedge entry_clk[index]) begin
      word <= write_data;
    end

    assign entry[index] = word;
  end

  // Pointers and fill
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(to_store);
      read_ptr  <= read_ptr + PTR_W'(from_store);
      stored    <= stored + (PTR_W+1)'(to_store) - (PTR_W+1)'(from_store);
    end
  end

  // Output register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= write | ~store_empty;
      if (from_store) begin
        out_data <= entry[read_ptr];
      end else if (to_out) begin
        out_data <= write_data;
      end
    end
  end

  // Credits upstream keep the queue from overflowing
  queue_overflow: assert property (@(posedge clk_core) disable iff (!rst_n)
    !(to_store && stored == (PTR_W+1)'(QUEUE_WORDS)));

endmodule
