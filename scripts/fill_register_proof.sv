// -----------------------------------------------------------------------------
// fill_register_proof.sv : macro cut points and slot check for the proof
// -----------------------------------------------------------------------------
// The proof cuts every macro out of both caches at sram_pins, whose
// outputs become inputs shared by both caches and whose inputs are
// compared. Address, write data and mask are compared only where the macro
// reads them, because the write data pins carry a fill buffer's group in
// every cycle and the change moves which buffer that is when no write is
// made.

// Cut point
(* blackbox *)
module sram_pins (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic         read,
  input  logic [8:0]   address,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask,
  input  logic         delay,
  input  logic [141:0] bist,
  output logic [63:0]  read_data
);
endmodule

// Data macro
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] read_data;

  sram_pins u_pins (
    .clk        (A_CLK),
    .enable     (A_MEN),
    .write      (A_MEN && A_WEN),
    .read       (A_MEN && A_REN),
    .address    (A_MEN ? 9'(A_ADDR) : 9'd0),
    .write_data ((A_MEN && A_WEN) ? 64'(A_DIN) : 64'd0),
    .write_mask ((A_MEN && A_WEN) ? 64'(A_BM) : 64'd0),
    .delay      (A_DLY),
    .bist       (142'({A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                  A_BIST_ADDR, A_BIST_DIN, A_BIST_BM})),
    .read_data  (read_data)
  );

  assign A_DOUT = read_data[63:0];

endmodule

// Parity and predecode macro
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  logic [63:0] read_data;

  sram_pins u_pins (
    .clk        (A_CLK),
    .enable     (A_MEN),
    .write      (A_MEN && A_WEN),
    .read       (A_MEN && A_REN),
    .address    (A_MEN ? 9'(A_ADDR) : 9'd0),
    .write_data ((A_MEN && A_WEN) ? 64'(A_DIN) : 64'd0),
    .write_mask ((A_MEN && A_WEN) ? 64'(A_BM) : 64'd0),
    .delay      (A_DLY),
    .bist       (142'({A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                  A_BIST_ADDR, A_BIST_DIN, A_BIST_BM})),
    .read_data  (read_data)
  );

  assign A_DOUT = read_data[15:0];

endmodule

// Tag macro
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] read_data;

  sram_pins u_pins (
    .clk        (A_CLK),
    .enable     (A_MEN),
    .write      (A_MEN && A_WEN),
    .read       (A_MEN && A_REN),
    .address    (A_MEN ? 9'(A_ADDR) : 9'd0),
    .write_data ((A_MEN && A_WEN) ? 64'(A_DIN) : 64'd0),
    .write_mask ((A_MEN && A_WEN) ? 64'(A_BM) : 64'd0),
    .delay      (A_DLY),
    .bist       (142'({A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                  A_BIST_ADDR, A_BIST_DIN, A_BIST_BM})),
    .read_data  (read_data)
  );

  assign A_DOUT = read_data[63:0];

endmodule

// Slot spacing and fill buffer hold
// The proof first shows that this holds in every reachable state of both
// caches, then takes it as a constraint of the equivalence, where it makes
// the register's content follow from the two cycles before the output. The
// slot and buffer terms are not needed for that, but without them the
// check is not inductive enough for ABC to prove.
module fill_register_check
  import icache_pkg::*;
(
  input  pipe_op_t [1:0]                   stage1,
  input  pipe_op_t [1:0]                   stage2,
  input  pipe_op_t [1:0]                   stage3,
  input  pipe_op_t [1:0]                   stage4,
  input  logic [1:0]                       intake_valid,
  input  logic [1:0][2:0]                  intake_kind,
  input  logic [1:0][SLOT_W-1:0]           intake_slot,
  input  logic [1:0][2:0]                  sequencer_state,
  input  logic [1:0]                       held_repair,
  input  logic [1:0][SLOT_W-1:0]           held_slot,
  input  logic [1:0][FILL_W-1:0]           held_fill,
  input  logic [NUM_SLOTS-1:0][2:0]        slot_state,
  input  logic [NUM_SLOTS-1:0][FILL_W-1:0] slot_fill,
  input  logic [NUM_FILL-1:0][1:0]         buffer_load,
  input  logic [1:0]                       offer_valid,
  input  logic [1:0][SLOT_W-1:0]           offer_slot,
  input  logic [NUM_SLOTS-1:0]             slot_pipe
);

  // Refill slot and sequencer states
  localparam logic [2:0] S_ISSUE   = 3'd2;
  localparam logic [2:0] S_READY   = 3'd4;
  localparam logic [2:0] S_SERVICE = 3'd5;
  localparam logic [2:0] S_DELIVER = 3'd6;
  localparam logic [2:0] PREP      = 3'd1;
  localparam logic [2:0] READ      = 3'd2;
  localparam logic [2:0] GAP       = 3'd3;
  localparam logic [2:0] WRITE     = 3'd4;
  localparam logic [2:0] DELIVER   = 3'd5;

  logic [1:0] spaced;
  logic [1:0] held;
  logic [1:0] slots_match;
  logic       buffers_unique;
  logic       slots_unique;
  logic [1:0] offers_match;
  logic [11:0]             owner;
  logic [11:0][SLOT_W-1:0] owned_slot;
  logic       hold;

  function automatic logic is_fill(input pipe_op_t op);
    return op.valid && ((op.kind == OP_INSTALL) || (op.kind == OP_DELIVER));
  endfunction

  function automatic logic is_install(input pipe_op_t op);
    return op.valid && (op.kind == OP_INSTALL);
  endfunction

  // A fill slot in the pipe owns its refill slot and that slot's buffer
  function automatic logic owns(
    input pipe_op_t                         op,
    input logic [NUM_SLOTS-1:0][2:0]        states,
    input logic [NUM_SLOTS-1:0][FILL_W-1:0] fills
  );
    return !is_fill(op)
        || ((states[op.slot] == S_DELIVER) && (fills[op.slot] == op.fill));
  endfunction

  // In stage 4 the buffer is compared only where the pipe still carries it
  function automatic logic owns_stage4(
    input pipe_op_t                         op,
    input logic [NUM_SLOTS-1:0][2:0]        states,
    input logic [NUM_SLOTS-1:0][FILL_W-1:0] fills
  );
`ifdef FILL_REGISTER_STAGE4_NO_FILL
    return !is_fill(op) || (states[op.slot] == S_DELIVER);
`else
    return owns(op, states, fills);
`endif
  endfunction

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    logic taken;

    // No install beside a fill slot one or two stages ahead
    assign spaced[pipe] = !(is_install(stage2[pipe]) && (is_fill(stage3[pipe]) || is_fill(stage4[pipe])))
                       && !(is_install(stage1[pipe]) && (is_fill(stage2[pipe]) || is_fill(stage3[pipe])))
                       && !((sequencer_state[pipe] == WRITE) && (is_fill(stage1[pipe]) || is_fill(stage2[pipe])))
                       && !((sequencer_state[pipe] == GAP) && is_fill(stage1[pipe]));

    // No beat into the buffer at slot edge 4
    assign held[pipe] = !(is_fill(stage3[pipe]) && (|buffer_load[stage3[pipe].fill]));

    // Slot states behind the sequencer and the pipe
    assign taken = !held_repair[pipe]
                && ((sequencer_state[pipe] == GAP)
                 || (sequencer_state[pipe] == WRITE)
                 || (sequencer_state[pipe] == DELIVER));

    // Offer of the pipe's own slots
    assign offers_match[pipe] = !(offer_valid[pipe]
                                  && (slot_state[offer_slot[pipe]] == S_READY)
                                  && (slot_pipe[offer_slot[pipe]] != pipe[0]));

    // Slots owned by the sequencer and by fill slots in the pipe
    assign owner[6*pipe +: 6] = {taken,
                                 intake_valid[pipe]
                                 && ((intake_kind[pipe] == OP_INSTALL) || (intake_kind[pipe] == OP_DELIVER)),
                                 is_fill(stage4[pipe]), is_fill(stage3[pipe]),
                                 is_fill(stage2[pipe]), is_fill(stage1[pipe])};
    assign owned_slot[6*pipe +: 6] = {held_slot[pipe], intake_slot[pipe],
                                      stage4[pipe].slot, stage3[pipe].slot,
                                      stage2[pipe].slot, stage1[pipe].slot};

    assign slots_match[pipe] = !(((sequencer_state[pipe] == PREP) || (sequencer_state[pipe] == READ))
                                 && !held_repair[pipe])
                            && owns(stage1[pipe], slot_state, slot_fill)
                            && owns(stage2[pipe], slot_state, slot_fill)
                            && owns(stage3[pipe], slot_state, slot_fill)
                            && owns_stage4(stage4[pipe], slot_state, slot_fill)
                            && !(intake_valid[pipe]
                                 && ((intake_kind[pipe] == OP_INSTALL) || (intake_kind[pipe] == OP_DELIVER))
                                 && (slot_state[intake_slot[pipe]] != S_DELIVER))
                            && !(taken
                                 && ((slot_state[held_slot[pipe]] != S_SERVICE)
                                  || (slot_fill[held_slot[pipe]] != held_fill[pipe])));
  end

  // One busy slot a buffer
  always_comb begin
    buffers_unique = 1'b1;
    for (int first = 0; first < NUM_SLOTS; first++) begin
      for (int second = first + 1; second < NUM_SLOTS; second++) begin
        if ((slot_state[first] >= S_ISSUE) && (slot_state[first] <= S_DELIVER)
            && (slot_state[second] >= S_ISSUE) && (slot_state[second] <= S_DELIVER)
            && (slot_fill[first] == slot_fill[second])) begin
          buffers_unique = 1'b0;
        end
      end
    end
  end

  // One owner a slot
  always_comb begin
    slots_unique = 1'b1;
    for (int first = 0; first < 12; first++) begin
      for (int second = first + 1; second < 12; second++) begin
        if (owner[first] && owner[second] && (owned_slot[first] == owned_slot[second])) begin
          slots_unique = 1'b0;
        end
      end
    end
  end

  assign hold = (&spaced) && (&held) && (&slots_match) && (&offers_match)
             && buffers_unique && slots_unique;

`ifdef FILL_REGISTER_ASSUME
  always_comb assume (hold);
`else
  always_comb assert (hold);
`endif

endmodule

bind icache fill_register_check u_fill_register_check (
  .stage1          ({g_pipe[1].u_tag_pipe.stage1, g_pipe[0].u_tag_pipe.stage1}),
  .stage2          ({g_pipe[1].u_tag_pipe.stage2, g_pipe[0].u_tag_pipe.stage2}),
  .stage3          ({g_pipe[1].u_tag_pipe.stage3, g_pipe[0].u_tag_pipe.stage3}),
  .stage4          ({g_pipe[1].u_tag_pipe.stage4, g_pipe[0].u_tag_pipe.stage4}),
  .intake_valid    ({g_pipe[1].u_tag_pipe.intake_q.valid, g_pipe[0].u_tag_pipe.intake_q.valid}),
  .intake_kind     ({g_pipe[1].u_tag_pipe.intake_q.kind, g_pipe[0].u_tag_pipe.intake_q.kind}),
  .intake_slot     ({g_pipe[1].u_tag_pipe.intake_q.slot, g_pipe[0].u_tag_pipe.intake_q.slot}),
  .sequencer_state ({g_pipe[1].u_tag_sequencer.state, g_pipe[0].u_tag_sequencer.state}),
  .held_repair     ({g_pipe[1].u_tag_sequencer.held.repair, g_pipe[0].u_tag_sequencer.held.repair}),
  .held_slot       ({g_pipe[1].u_tag_sequencer.held.slot, g_pipe[0].u_tag_sequencer.held.slot}),
  .held_fill       ({g_pipe[1].u_tag_sequencer.held.fill, g_pipe[0].u_tag_sequencer.held.fill}),
  .slot_state      ({u_refill.slot[7].state, u_refill.slot[6].state, u_refill.slot[5].state,
                     u_refill.slot[4].state, u_refill.slot[3].state, u_refill.slot[2].state,
                     u_refill.slot[1].state, u_refill.slot[0].state}),
  .slot_fill       ({u_refill.slot[7].fill, u_refill.slot[6].fill, u_refill.slot[5].fill,
                     u_refill.slot[4].fill, u_refill.slot[3].fill, u_refill.slot[2].fill,
                     u_refill.slot[1].fill, u_refill.slot[0].fill}),
  .buffer_load     ({u_refill.g_buffer[3].g_half[1].load, u_refill.g_buffer[3].g_half[0].load,
                     u_refill.g_buffer[2].g_half[1].load, u_refill.g_buffer[2].g_half[0].load,
                     u_refill.g_buffer[1].g_half[1].load, u_refill.g_buffer[1].g_half[0].load,
                     u_refill.g_buffer[0].g_half[1].load, u_refill.g_buffer[0].g_half[0].load}),
  .offer_valid     (u_refill.offer_valid),
  .offer_slot      (u_refill.offer_slot),
  .slot_pipe       ({u_refill.slot[7].line[0], u_refill.slot[6].line[0], u_refill.slot[5].line[0],
                     u_refill.slot[4].line[0], u_refill.slot[3].line[0], u_refill.slot[2].line[0],
                     u_refill.slot[1].line[0], u_refill.slot[0].line[0]})
);
