// -----------------------------------------------------------------------------
// sram_tag.sv : tag SRAM, 256 words of four 16-bit ways
// -----------------------------------------------------------------------------
module sram_tag (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  input  logic [63:0]  mask,
  output logic [63:0]  rdata
);

  // Read when enabled and not writing. The enable is held low while
  // scan_en is high, so the macro neither reads nor writes during shift.
  // A write changes only the bits whose mask bit is set, so one way's
  // lane is written without reading the row.
  // A_DLY is tied high and the BIST port is unused, as the datasheet asks.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable && !scan_en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({8{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

endmodule
