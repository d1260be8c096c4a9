// -----------------------------------------------------------------------------
// sram_companion.sv : parity and predecode SRAM, 512 words of 16 bits
// -----------------------------------------------------------------------------
module sram_companion (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [8:0]   addr,
  input  logic [15:0]  wdata,
  output logic [15:0]  rdata
);

  // Read when enabled and not writing. The enable is held low while
  // scan_en is high, so the macro neither reads nor writes during shift.
  // A_DLY is tied high and the BIST port is unused, as the macro's
  // datasheet asks.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable && !scan_en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({9{1'b0}}),
    .A_BIST_DIN  ({16{1'b0}}),
    .A_BIST_BM   ({16{1'b0}})
  );

endmodule
