// -----------------------------------------------------------------------------
// data_bank.sv : data and companion macros of one bank, response bus
// -----------------------------------------------------------------------------
module data_bank
  import icache_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Access in cycle 3
  input  logic           enable,
  input  logic           write,
  input  logic [8:0]     address,
  input  group_t         fill_group,

  // Fill group register load at edge 4
  input  logic           fill_load,

  // Operation in cycle 5
  input  pipe_op_t       op,
  input  lookup_result_t result,

  // Check and response bus
  output logic           data_error,
  output logic           predecode_error,
  output response_t      response
);

  logic [1:0][63:0]          data_rdata;
  logic [1:0][15:0]          companion_rdata;
  logic [1:0][63:0]          data_q;
  logic [1:0][15:0]          companion_q;
  logic [1:0][63:0]          data_wdata;
  logic [1:0][15:0]          companion_wdata;
  logic                      read_d;
  logic                      read_q;
  logic                      gated_clk;
  logic [15:0]               byte_mismatch;
  logic [1:0]                predecode_mismatch;
  group_t                    bank_group;
  logic                      hit;
  logic                      fill;
  logic                      fill_gated_clk;
  group_t                    fill_q;

  // Write words from the fill buffer
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign data_wdata[half] = fill_group.data[64*half +: 64];
    assign companion_wdata[half] = {3'b000,
                                    ^fill_group.predecode[4*half +: 4],
                                    fill_group.predecode[4*half +: 4],
                                    fill_group.byte_parity[8*half +: 8]};

    sram_data u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (enable),
      .write   (write),
      .addr    (address),
      .wdata   (data_wdata[half]),
      .rdata   (data_rdata[half])
    );

    sram_companion u_companion (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (enable),
      .write   (write),
      .addr    (address),
      .wdata   (companion_wdata[half]),
      .rdata   (companion_rdata[half])
    );
  end

  // Output register at the macro pins
  assign read_d = enable && !write;

  tmr_reg #(
    .WIDTH (1)
  ) u_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       (read_d),
    .q       (read_q),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  clk_gate u_output_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Reset, so that the parity check never reads an unknown word
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      companion_q <= '0;
    end else begin
      data_q <= data_rdata;
      companion_q <= companion_rdata;
    end
  end

  // Byte and predecode parity
  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_byte
    assign byte_mismatch[byte_index] = (^data_q[byte_index / 8][8*(byte_index % 8) +: 8])
                                     ^ companion_q[byte_index / 8][byte_index % 8];
  end

  for (genvar half = 0; half < 2; half++) begin : g_predecode
    assign predecode_mismatch[half] = ^companion_q[half][12:8];
  end

  assign data_error = |byte_mismatch;
  assign predecode_error = |predecode_mismatch;

  // Group read from the bank
  always_comb begin
    bank_group.data = {data_q[1], data_q[0]};
    bank_group.predecode = {companion_q[1][11:8], companion_q[0][11:8]};
    bank_group.byte_parity = {companion_q[1][7:0], companion_q[0][7:0]};
    bank_group.predecode_parity = companion_q[1][12] ^ companion_q[0][12];
    bank_group.error = 1'b0;
  end

  // Fill group register beside the output registers
  // A fill slot's group is loaded from its fill buffer at slot edge 4, so
  // the response bus takes its data only from registers
  // of the bank, for a fill as for a lookup.
  clk_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_gated_clk)
  );

  always_ff @(posedge fill_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= '0;
    end else begin
      fill_q <= fill_group;
    end
  end

  // Response bus
  assign hit = op.valid
            && (op.kind == OP_LOOKUP)
            && (result.outcome == OUT_HIT)
            && !op.stale;

  assign fill = op.valid
             && ((op.kind == OP_INSTALL) || (op.kind == OP_DELIVER))
             && !op.stale;

  always_comb begin
    response.valid = hit || fill;
    response.bad = hit && (data_error || predecode_error);
    response.fill = fill;
    response.port = op.port;
    response.entry = op.entry;
    response.generation = op.generation;
    response.slot = op.slot;
    response.port_mask = op.port_mask;
    response.group = fill ? fill_q : bank_group;
  end

endmodule
