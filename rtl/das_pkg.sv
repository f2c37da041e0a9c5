// ============================================================================
// das_pkg.sv  Sizes, widths and register map of the beamformer
// ============================================================================

package das_pkg;

  // Sizing parameter, set at first synthesis (1 or 2)
  localparam int DEPTHS_PER_READ = 2;

  // Array sizes
  localparam int CHANNELS        = 8;
  localparam int GROUPS          = 4;
  localparam int SLOTS           = CHANNELS * GROUPS;
  localparam int OFFSETS         = 64;
  localparam int SAMPLES         = 1024;
  localparam int DEPTHS          = 1024;
  localparam int SWEEPS          = DEPTHS / DEPTHS_PER_READ;
  localparam int TAIL_PHASES     = 32;
  localparam int PHASES          = OFFSETS;
  localparam int SWEEP_W         = 10;

  // Phase pipeline and exchange
  localparam int FILL_ADVANCES   = 4;
  localparam int FLUSH_ADVANCES  = FILL_ADVANCES + SLOTS;
  localparam int HEAD_WORDS      = 4;
  localparam int QUEUE_WORDS     = 8;
  localparam int QUEUE_CAPACITY  = QUEUE_WORDS + 1;
  localparam int APERTURE_W      = 26;

  // Word widths
  localparam int SAMPLE_W        = 16;
  localparam int WEIGHT_W        = 8;
  localparam int PRODUCT_W       = 18;
  localparam int PARTIAL_W       = 24;
  localparam int WORD_W          = 48;
  localparam int INDEX_W         = 11;
  localparam int ECHO_W          = SAMPLE_W * CHANNELS;
  localparam int PRODUCT_SHIFT   = 6;

  // Memories
  localparam int MEM_WORDS       = 512;
  localparam int MEM_ADDR_W      = 9;
  localparam int MEM_DATA_W      = 64;
  localparam int FIFO_WORDS      = 2 * MEM_WORDS;
  localparam int HALF_CHANNELS   = MEM_DATA_W / SAMPLE_W;
  localparam int HALVES          = CHANNELS / HALF_CHANNELS;

  // Scan chains
  localparam int GROUP_CHAINS    = 4;
  localparam int TOP_CORE_CHAINS = 10;
  localparam int SCAN_CHAINS     = GROUPS * GROUP_CHAINS + TOP_CORE_CHAINS + 2;

  // Register port
  localparam int REG_ADDR_W      = 13;
  localparam int REG_DATA_W      = 32;

  // Register map, word addresses
  localparam logic [12:0] REG_ID             = 13'h0000;
  localparam logic [12:0] REG_CONTROL        = 13'h0001;
  localparam logic [12:0] REG_STATUS         = 13'h0002;
  localparam logic [12:0] REG_CHIP           = 13'h0003;
  localparam logic [12:0] REG_HOP            = 13'h0004;
  localparam logic [12:0] REG_QUIET          = 13'h0005;
  localparam logic [12:0] REG_APERTURE_BASE  = 13'h0006;
  localparam logic [12:0] REG_APERTURE_SLOPE = 13'h0007;
  localparam logic [12:0] REG_WINDOW_CYCLES  = 13'h0008;
  localparam logic [12:0] REG_WINDOW_COUNT   = 13'h0009;
  localparam logic [12:0] REG_START_BASE     = 13'h0040;
  localparam logic [12:0] REG_APOD_BASE      = 13'h0080;
  localparam logic [12:0] REG_SCHEDULE_BASE  = 13'h00C0;
  localparam logic [12:0] REG_TABLE_BASE     = 13'h1000;

  localparam logic [31:0] ID_VALUE           = 32'h4441_5301;

  // Reset values
  localparam logic [7:0]  HOP_RESET          = 8'd2;
  localparam logic [11:0] QUIET_RESET        = 12'd64;

  // Phase schedule entry bits
  localparam int SCHED_INJECT     = 0;
  localparam int SCHED_EXIT_RIGHT = 1;
  localparam int SCHED_EXIT_BEAM  = 2;
  localparam int SCHED_DRAIN_BEAM = 3;

endpackage
