// -----------------------------------------------------------------------------
// slot_order_proof.sv : voter and clock gate models for the proof
// -----------------------------------------------------------------------------
// The proof reads these in place of rtl/tmr_voter.sv and rtl/clk_gate.sv,
// because the kit cells inside them have no function that Yosys can read.

// Majority of three
module tmr_voter #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] y
);

  assign y = (a & b) | (c & (a | b));

endmodule

// Latch and AND gate
// The proof turns this pattern into a clock enable of the flops behind it.
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
