// ============================================================================
// reg_file.sv  Register file and access sequencing on clk_core
// ============================================================================

module reg_file
  import das_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_core_n,

  // Held request from clk_reg
  input  logic                             request_sync,
  input  logic                             hold_write,
  input  logic [REG_ADDR_W-1:0]            hold_addr,
  input  logic [REG_DATA_W-1:0]            hold_wdata,

  // Acknowledge toward clk_reg
  output logic                             core_ack,
  output logic [REG_DATA_W-1:0]            core_rdata,

  // Configuration
  output logic [2:0]                       cfg_chip_count,
  output logic [1:0]                       cfg_chip_position,
  output logic [7:0]                       cfg_hop,
  output logic [11:0]                      cfg_quiet,
  output logic [15:0]                      cfg_aperture_base,
  output logic [15:0]                      cfg_aperture_slope,
  output logic [OFFSETS-1:0][INDEX_W-1:0]  cfg_start,
  output logic [OFFSETS-1:0][WEIGHT_W-1:0] cfg_apod,
  output logic [OFFSETS-1:0][3:0]          cfg_schedule,

  // Commands
  output logic                             cmd_abort,
  output logic                             cmd_arm,

  // Status
  input  logic [5:0]                       status_live,
  input  logic                             config_locked,
  input  logic [31:0]                      window_cycles,
  input  logic [31:0]                      window_count,

  // Increment table
  output logic                             table_req,
  output logic                             table_write,
  output logic [10:0]                      table_addr,
  output logic [31:0]                      table_wdata,
  input  logic                             table_ack,
  input  logic [31:0]                      table_rdata
);

  logic                  decoding;
  logic                  settled;
  logic [3:0]            settle_count;
  logic                  withdrawn;

  logic                  access_write;
  logic [REG_ADDR_W-1:0] access_addr;
  logic [REG_DATA_W-1:0] access_wdata;

  logic                  reset_seen;
  logic                  dropped;

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  // After a core reset no request is served for 15 cycles. An acknowledge raised just before
  // the reset may still be crossing, and clk_reg takes the read data up to three of its
  // cycles (13.8 core cycles) after the rise, so the data must not change before then.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = &settle_count;

  logic idle;
  logic begin_access;
  logic finish_access;

  assign idle         = ~decoding & ~table_req;
  assign begin_access = idle & settled & request_sync & ~core_ack;

  // Held request, taken as qualified by the synchronized request
  always_ff @(posedge clk_core) begin
    if (begin_access) begin
      access_write <= hold_write;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Address decode
  logic at_table;
  logic at_start;
  logic at_apod;
  logic at_schedule;
  logic at_control;
  logic at_status;
  logic at_chip;
  logic at_hop;
  logic at_quiet;
  logic at_aperture_base;
  logic at_aperture_slope;
  logic at_config;
  logic [5:0] phase;
  logic [2:0] schedule_word;

  assign at_table          = access_addr[12:11] == REG_TABLE_BASE[12:11];
  assign at_start          = access_addr[12:6] == REG_START_BASE[12:6];
  assign at_apod           = access_addr[12:6] == REG_APOD_BASE[12:6];
  assign at_schedule       = access_addr[12:3] == REG_SCHEDULE_BASE[12:3];
  assign at_control        = access_addr == REG_CONTROL;
  assign at_status         = access_addr == REG_STATUS;
  assign at_chip           = access_addr == REG_CHIP;
  assign at_hop            = access_addr == REG_HOP;
  assign at_quiet          = access_addr == REG_QUIET;
  assign at_aperture_base  = access_addr == REG_APERTURE_BASE;
  assign at_aperture_slope = access_addr == REG_APERTURE_SLOPE;
  assign phase             = access_addr[5:0];
  assign schedule_word     = access_addr[2:0];

  assign at_config = at_chip | at_hop | at_quiet | at_aperture_base | at_aperture_slope |
                     at_start | at_apod | at_schedule | at_table;

  // Write qualification
  logic decode_write;
  logic write_drop;
  logic write_commit;
  logic table_start;

  assign decode_write = decoding & access_write;
  assign write_drop   = decode_write & at_config & config_locked;
  assign write_commit = decode_write & ~config_locked;
  assign table_start  = decoding & at_table & ~write_drop;

  assign finish_access = (decoding & ~table_start) | (table_req & table_ack);

  // Decode cycle and table request
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      decoding  <= 1'b0;
      table_req <= 1'b0;
    end else begin
      decoding <= begin_access;
      if (table_start) begin
        table_req <= 1'b1;
      end else if (table_ack) begin
        table_req <= 1'b0;
      end
    end
  end

  // A request that falls before the access ends was cut short by a clk_reg reset. The access
  // still completes on its held address and data, but it is not acknowledged.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      withdrawn <= 1'b0;
      core_ack  <= 1'b0;
    end else begin
      if (begin_access) begin
        withdrawn <= 1'b0;
      end else if (!request_sync) begin
        withdrawn <= 1'b1;
      end

      if (finish_access) begin
        core_ack <= request_sync & ~withdrawn;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  assign table_write = access_write;
  assign table_addr  = access_addr[10:0];
  assign table_wdata = access_wdata;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // HOP is stored as written, and sync_agg clamps a hop below 2 to 2 cycles
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_chip_count     <= 3'd1;
      cfg_chip_position  <= 2'd0;
      cfg_hop            <= HOP_RESET;
      cfg_quiet          <= QUIET_RESET;
      cfg_aperture_base  <= '0;
      cfg_aperture_slope <= '0;
    end else if (write_commit) begin
      if (at_chip) begin
        cfg_chip_count    <= access_wdata[2:0];
        cfg_chip_position <= access_wdata[5:4];
      end
      if (at_hop) begin
        cfg_hop <= access_wdata[7:0];
      end
      if (at_quiet) begin
        cfg_quiet <= access_wdata[11:0];
      end
      if (at_aperture_base) begin
        cfg_aperture_base <= access_wdata[15:0];
      end
      if (at_aperture_slope) begin
        cfg_aperture_slope <= access_wdata[15:0];
      end
    end
  end

  // Per-phase tables
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_start    <= '0;
      cfg_apod     <= '0;
      cfg_schedule <= '0;
    end else if (write_commit) begin
      for (int t = 0; t < OFFSETS; t++) begin
        if (at_start && phase == t[5:0]) begin
          cfg_start[t] <= access_wdata[INDEX_W-1:0];
        end
        if (at_apod && phase == t[5:0]) begin
          cfg_apod[t] <= access_wdata[WEIGHT_W-1:0];
        end
        if (at_schedule && schedule_word == t[5:3]) begin
          cfg_schedule[t] <= access_wdata[4*t[2:0] +: 4];
        end
      end
    end
  end

  // Status flags
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
      dropped    <= 1'b0;
    end else begin
      if (decode_write && at_status && access_wdata[8]) begin
        reset_seen <= 1'b0;
      end
      if (write_drop) begin
        dropped <= 1'b1;
      end else if (decode_write && at_status && access_wdata[9]) begin
        dropped <= 1'b0;
      end
    end
  end

  // Commands
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_abort <= 1'b0;
      cmd_arm   <= 1'b0;
    end else begin
      cmd_abort <= decode_write & at_control & access_wdata[0];
      cmd_arm   <= decode_write & at_control & access_wdata[1];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [REG_DATA_W-1:0] read_value;
  logic [REG_DATA_W-1:0] schedule_value;

  for (genvar i = 0; i < 8; i++) begin : g_schedule_read
    assign schedule_value[4*i +: 4] = cfg_schedule[{schedule_word, 3'(i)}];
  end

  always_comb begin
    read_value = '0;
    case (access_addr)
      REG_ID:             read_value = ID_VALUE;
      REG_STATUS:         read_value = {22'd0, dropped, reset_seen, 2'd0, status_live};
      REG_CHIP:           read_value = {26'd0, cfg_chip_position, 1'b0, cfg_chip_count};
      REG_HOP:            read_value = {24'd0, cfg_hop};
      REG_QUIET:          read_value = {20'd0, cfg_quiet};
      REG_APERTURE_BASE:  read_value = {16'd0, cfg_aperture_base};
      REG_APERTURE_SLOPE: read_value = {16'd0, cfg_aperture_slope};
      REG_WINDOW_CYCLES:  read_value = window_cycles;
      REG_WINDOW_COUNT:   read_value = window_count;
      default: begin
        if (at_start) begin
          read_value = {{(REG_DATA_W-INDEX_W){1'b0}}, cfg_start[phase]};
        end else if (at_apod) begin
          read_value = {{(REG_DATA_W-WEIGHT_W){1'b0}}, cfg_apod[phase]};
        end else if (at_schedule) begin
          read_value = schedule_value;
        end
      end
    endcase
  end

  // Held while the acknowledge is high. No reset, so a core reset cannot change the value
  // while clk_reg may still be taking it.
  always_ff @(posedge clk_core) begin
    if (finish_access) begin
      if (access_write) begin
        core_rdata <= '0;
      end else if (table_req) begin
        core_rdata <= table_rdata;
      end else begin
        core_rdata <= read_value;
      end
    end
  end

endmodule
