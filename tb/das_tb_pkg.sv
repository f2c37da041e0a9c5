// ============================================================================
// das_tb_pkg.sv  Testbench register map, link pace and random numbers
// ============================================================================

package das_tb_pkg;

  // Register addresses
  localparam logic [12:0] ADDR_ID             = 13'h0000;
  localparam logic [12:0] ADDR_CONTROL        = 13'h0001;
  localparam logic [12:0] ADDR_STATUS         = 13'h0002;
  localparam logic [12:0] ADDR_CHIP           = 13'h0003;
  localparam logic [12:0] ADDR_HOP            = 13'h0004;
  localparam logic [12:0] ADDR_QUIET          = 13'h0005;
  localparam logic [12:0] ADDR_APERTURE_BASE  = 13'h0006;
  localparam logic [12:0] ADDR_APERTURE_SLOPE = 13'h0007;
  localparam logic [12:0] ADDR_WINDOW_CYCLES  = 13'h0008;
  localparam logic [12:0] ADDR_WINDOW_COUNT   = 13'h0009;
  localparam logic [12:0] ADDR_START          = 13'h0040;
  localparam logic [12:0] ADDR_APOD           = 13'h0080;
  localparam logic [12:0] ADDR_SCHEDULE       = 13'h00C0;
  localparam logic [12:0] ADDR_TABLE          = 13'h1000;

  localparam logic [31:0] ID_VALUE            = 32'h4441_5301;

  // CONTROL and STATUS bits
  localparam logic [31:0] CONTROL_ABORT       = 32'h0000_0001;
  localparam logic [31:0] CONTROL_ARM         = 32'h0000_0002;
  localparam logic [31:0] STATUS_DONE         = 32'h0000_0001;
  localparam logic [31:0] STATUS_ARMED        = 32'h0000_0002;
  localparam logic [31:0] STATUS_CAPTURE      = 32'h0000_0004;
  localparam logic [31:0] STATUS_BUSY         = 32'h0000_0008;
  localparam logic [31:0] STATUS_FLUSHING     = 32'h0000_0010;
  localparam logic [31:0] STATUS_GO_WAIT      = 32'h0000_0020;
  localparam logic [31:0] STATUS_RESET_SEEN   = 32'h0000_0100;
  localparam logic [31:0] STATUS_DROPPED      = 32'h0000_0200;

  // Sizes
  localparam int SAMPLES      = 1024;
  localparam int WORDS_MAX    = 65536;
  localparam int REGS_MAX     = 4096;
  localparam int PHASES       = 64;

  // A 100 MHz link word costs 10,000 ps of credit, and every core cycle adds its period.
  // The cap leaves one spare word, so a link that was held back sends at most one word early.
  localparam int LINK_WORD_PS = 10000;
  localparam int LINK_CAP_PS  = 2 * LINK_WORD_PS - 1;

  // Xorshift generator
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = (state == 0) ? 32'h1234_5679 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Field of a register that reads back
  function automatic logic [31:0] field_mask(input logic [12:0] address);
    if (address == ADDR_CHIP)
      return 32'h0000_0037;
    if (address == ADDR_HOP)
      return 32'h0000_00FF;
    if (address == ADDR_QUIET)
      return 32'h0000_0FFF;
    if (address == ADDR_APERTURE_BASE || address == ADDR_APERTURE_SLOPE)
      return 32'h0000_FFFF;
    if (address >= ADDR_START && address < ADDR_START + PHASES)
      return 32'h0000_07FF;
    if (address >= ADDR_APOD && address < ADDR_APOD + PHASES)
      return 32'h0000_00FF;
    return 32'hFFFF_FFFF;
  endfunction

endpackage
