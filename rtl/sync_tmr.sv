// -----------------------------------------------------------------------------
// sync_tmr.sv : two-stage synchronizer for the three copies of a signal
// -----------------------------------------------------------------------------
module sync_tmr #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_copy0,
  input  logic [WIDTH-1:0] async_copy1,
  input  logic [WIDTH-1:0] async_copy2,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q [3];
  logic [WIDTH-1:0] stage2_q [3];
  logic [WIDTH-1:0] async_copy [3];

  assign async_copy[0] = async_copy0;
  assign async_copy[1] = async_copy1;
  assign async_copy[2] = async_copy2;

  // One chain per copy
  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_q[copy] <= RESET_VALUE;
        stage2_q[copy] <= RESET_VALUE;
      end else begin
        stage1_q[copy] <= async_copy[copy];
        stage2_q[copy] <= stage1_q[copy];
      end
    end
  end

  tmr_voter #(
    .WIDTH (WIDTH)
  ) u_voter (
    .a (stage2_q[0]),
    .b (stage2_q[1]),
    .c (stage2_q[2]),
    .y (q)
  );

endmodule
