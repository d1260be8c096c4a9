// -----------------------------------------------------------------------------
// icache_fill_check.sv : fill deliveries against their fill buffer
// -----------------------------------------------------------------------------
// A netlist keeps no fill buffer by name, so the netlist runs of the upset
// bench (UPSET_NETLIST) leave this check out.
`ifndef UPSET_NETLIST

module icache_fill_check
  import icache_pkg::*;
(
  input logic                           clk,
  input logic                           rst_n,
  input logic                           axi_arvalid,
  input logic                           axi_arready,
  input pipe_op_t [1:0]                 bank_op,
  input response_t [1:0]                response,
  input logic [NUM_FILL-1:0][1:0][63:0] fill_data,
  input logic [NUM_FILL-1:0][1:0][3:0]  fill_predecode,
  input logic [NUM_FILL-1:0][1:0][7:0]  fill_parity,
  input logic [NUM_FILL-1:0][1:0]       fill_predecode_parity,
  input logic [NUM_FILL-1:0]            fill_response_error,
  input logic [NUM_SLOTS-1:0][FILL_W-1:0] slot_fill
);

  longint unsigned deliveries = 0;
  longint unsigned line_reads = 0;

  // Group of a fill buffer, as the refill engine forms it
  function automatic group_t buffer_group(input logic [FILL_W-1:0] buffer);
    group_t group;
    group = '0;
    group.error = fill_response_error[buffer];
    if (!fill_response_error[buffer]) begin
      group.data = {fill_data[buffer][1], fill_data[buffer][0]};
      group.predecode = {fill_predecode[buffer][1], fill_predecode[buffer][0]};
      group.byte_parity = {fill_parity[buffer][1], fill_parity[buffer][0]};
      group.predecode_parity = fill_predecode_parity[buffer][1] ^ fill_predecode_parity[buffer][0];
    end
    return group;
  endfunction

  // Delivery in cycle 5
  // Sampled at the falling edge, when every register of the cycle has
  // settled and no clock gate of the design can open.
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (response[bank].valid === 1'b1 && response[bank].fill === 1'b1) begin
          group_t expected;
          // The buffer that the refill engine's slot names
          expected = buffer_group(slot_fill[bank_op[bank].slot]);
          deliveries++;
          if (response[bank].group !== expected) begin
            icache_tb_pkg::fail($sformatf(
              "fill check: bank %0d slot %0d fill buffer %0d delivers data %h predecode %h parity %h/%b error %b, buffer holds %h %h %h/%b %b",
              bank, bank_op[bank].slot, slot_fill[bank_op[bank].slot],
              response[bank].group.data, response[bank].group.predecode,
              response[bank].group.byte_parity, response[bank].group.predecode_parity,
              response[bank].group.error,
              expected.data, expected.predecode, expected.byte_parity,
              expected.predecode_parity, expected.error));
          end
        end
      end
    end
  end

  // Line reads on the AXI port
  always @(posedge clk) begin
    if (rst_n === 1'b1 && axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      line_reads++;
    end
  end

  // Count, and a run that read lines but checked no delivery fails
  final begin
    $display("FILL CHECK %0d deliveries checked, %0d line reads", deliveries, line_reads);
    if (deliveries == 0 && line_reads != 0) begin
      $error("fill check: no delivery checked in a run with %0d line reads", line_reads);
    end
  end

endmodule

bind icache icache_fill_check u_fill_check (
  .clk                   (clk),
  .rst_n                 (core_rst_n),
  .axi_arvalid           (axi_arvalid),
  .axi_arready           (axi_arready),
  .bank_op               (bank_op),
  .response              (response),
  .fill_data             (u_refill.fill_data),
  .fill_predecode        (u_refill.fill_predecode),
  .fill_parity           (u_refill.fill_parity),
  .fill_predecode_parity (u_refill.fill_predecode_parity),
  .fill_response_error   (u_refill.fill_response_error),
  .slot_fill             ({u_refill.slot[7].fill, u_refill.slot[6].fill, u_refill.slot[5].fill,
                           u_refill.slot[4].fill, u_refill.slot[3].fill, u_refill.slot[2].fill,
                           u_refill.slot[1].fill, u_refill.slot[0].fill})
);

`endif
