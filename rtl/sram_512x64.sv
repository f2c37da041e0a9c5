// ============================================================================
// sram_512x64.sv  Wrapper of the 512x64 single-port SRAM macro
// ============================================================================

module sram_512x64
  import das_pkg::*;
(
  input  logic                  clk,
  input  logic                  read,
  input  logic                  write,
  input  logic [MEM_ADDR_W-1:0] addr,
  input  logic [MEM_DATA_W-1:0] wdata,
  input  logic [MEM_DATA_W-1:0] wmask,
  output logic [MEM_DATA_W-1:0] rdata
);

  logic enable;

  assign enable = read | write;

  // A_DLY tied high as the macro's datasheet recommends; BIST port unused
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({MEM_ADDR_W{1'b0}}),
    .A_BIST_DIN  ({MEM_DATA_W{1'b0}}),
    .A_BIST_BM   ({MEM_DATA_W{1'b0}})
  );

endmodule
