// -----------------------------------------------------------------------------
// rst_sample.sv : reset copy that changes only at clock edges
// -----------------------------------------------------------------------------
module rst_sample (
  input  logic clk,
  input  logic rst_n,
  output logic sampled_rst_n
);

  logic [2:0] copies_unused;

  // Sampling stage
  // rst_n comes from an rst_sync chain, so its assertion falls between edges
  // and a copy may go metastable at one edge. Nothing reads the copies before
  // the next edge, so each has a whole clock period to settle.
  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_stage (
    .clk     (clk),
    .rst_n   (1'b1),
    .d       (rst_n),
    .q       (sampled_rst_n),
    .copy0_q (copies_unused[0]),
    .copy1_q (copies_unused[1]),
    .copy2_q (copies_unused[2])
  );

endmodule
