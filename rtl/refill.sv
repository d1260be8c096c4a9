// -----------------------------------------------------------------------------
// refill.sv : miss queue, fill buffers and AXI4 read master
// -----------------------------------------------------------------------------
module refill
  import icache_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [NUM_PORTS-1:0]                  flush,

  // Configuration
  input  logic                                  cmd_invalidate_all,
  input  logic                                  cmd_window_write,

  // Pipe intake
  input  pipe_op_t [1:0]                        intake_op,
  input  lookup_result_t [1:0]                  intake_result,

  // Results
  output port_message_t [1:0]                   message,
  output logic [1:0]                            refetch_accept,
  output logic                                  walker_done,
  output logic                                  walker_retry,

  // Snoop broadcast from the intake register
  input  logic                                  snoop_valid,
  input  logic [LINE_W-1:0]                     snoop_line,

  // Sequencers
  output logic [1:0]                            service_valid,
  output logic [1:0]                            service_install,
  output logic [1:0][SLOT_W-1:0]                service_slot,
  output logic [1:0][FILL_W-1:0]                service_fill,
  output logic [1:0][LINE_W-1:0]                service_line,
  output logic [1:0][1:0]                       service_way,
  output logic [1:0]                            service_kill,
  output logic [1:0][1:0]                       service_kill_way,
  output logic [1:0][NUM_PORTS-1:0]             service_port_mask,
  input  logic [1:0]                            service_taken,
  input  logic [1:0]                            commit_valid,
  input  logic [1:0][SLOT_W-1:0]                commit_slot,
  input  logic [1:0]                            commit_cancel,
  input  logic [1:0]                            install_valid,
  input  logic [1:0][SET_W-1:0]                 install_set,
  input  logic [1:0][1:0]                       install_way,
  output logic [NUM_SLOTS-1:0]                  slot_install_ok,
  output logic [NUM_SLOTS-1:0]                  slot_stale,
  output logic [NUM_SLOTS-1:0]                  slot_kill_ok,

  // Fill buffer data for the banks
  input  logic [1:0][FILL_W-1:0]                fill_select,
  output group_t [1:0]                          fill_group,

  // AXI4 read address channel
  output logic                                  axi_arvalid,
  input  logic                                  axi_arready,
  output logic [1:0]                            axi_arid,
  output logic [31:0]                           axi_araddr,
  output logic [7:0]                            axi_arlen,
  output logic [2:0]                            axi_arsize,
  output logic [1:0]                            axi_arburst,
  output logic                                  axi_arlock,
  output logic [3:0]                            axi_arcache,
  output logic [2:0]                            axi_arprot,

  // AXI4 read data channel
  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  input  logic [1:0]                            axi_rid,
  input  logic [63:0]                           axi_rdata,
  input  logic [1:0]                            axi_rresp,
  input  logic                                  axi_rlast,

  // Status and errors
  output logic                                  fill_busy,
  output logic                                  walker_fills_busy,
  output logic                                  error_valid,
  output error_event_t                          error_event
);

  // Slot states
  localparam logic [2:0] S_FREE    = 3'd0;
  localparam logic [2:0] S_QUEUED  = 3'd1;
  localparam logic [2:0] S_ISSUE   = 3'd2;
  localparam logic [2:0] S_READ    = 3'd3;
  localparam logic [2:0] S_READY   = 3'd4;
  localparam logic [2:0] S_SERVICE = 3'd5;
  localparam logic [2:0] S_DELIVER = 3'd6;
  localparam logic [2:0] S_RECENT  = 3'd7;

  // Misses in flight when a line installs reach the intake up to six
  // cycles after its tag write; they are replayed, not given a second way.
  localparam logic [2:0] RECENT_CYCLES = 3'd6;

  typedef struct packed {
    logic [2:0]           state;
    logic [LINE_W-1:0]    line;
    logic [1:0]           way;
    logic                 install_ok;
    logic                 kill;
    logic [1:0]           kill_way;
    logic [NUM_PORTS-1:0] port_mask;
    logic                 stale;
    logic                 walker;
    logic                 refetch;
    logic [FILL_W-1:0]    fill;
    logic [2:0]           age;
  } slot_t;

  slot_t [NUM_SLOTS-1:0]    slot;
  slot_t [NUM_SLOTS-1:0]    slot_d;

  logic                     local_snoop_valid;
  logic [NUM_SLOTS-1:0]     snoop_equal;
  logic [NUM_SLOTS-1:0]     snoop_equal_d;
  logic [NUM_SLOTS-1:0]     snoop_match;

  // Snoop compare, registered at the refill engine
  // The line is compared with every slot before the register. A slot whose
  // line changes at that edge is newly queued, and a queued slot ignores
  // snoops, so the early compare is never used for the wrong line.
  for (genvar index = 0; index < NUM_SLOTS; index++) begin : g_snoop
    assign snoop_equal_d[index] = (slot[index].line == snoop_line);
    assign snoop_match[index] = local_snoop_valid
                             && (slot[index].state != S_FREE)
                             && snoop_equal[index];
  end

  tmr_reg #(
    .WIDTH (1 + NUM_SLOTS)
  ) u_snoop (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({snoop_valid, snoop_equal_d}),
    .q       ({local_snoop_valid, snoop_equal}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // ---------------------------------------------------------------------------
  // Intake of both pipes
  // ---------------------------------------------------------------------------
  logic [1:0]                   miss;
  logic [1:0]                   walk_miss;
  logic [1:0]                   refetch;
  logic [1:0][NUM_SLOTS-1:0]    joinable;
  logic [1:0][NUM_SLOTS-1:0]    blocked;
  logic [1:0][NUM_SLOTS-1:0]    join_first;
  logic [NUM_SLOTS-1:0]         offered;
  logic [1:0]                   offer_valid;
  logic [1:0][SLOT_W-1:0]       offer_slot;
  logic [1:0][SLOT_W-1:0]       join_slot;
  logic [1:0]                   do_join;
  logic [1:0]                   do_allocate;
  logic [1:0][NUM_SLOTS-1:0]    allocate_onehot;
  logic [1:0][SLOT_W-1:0]       allocate_slot;
  logic [NUM_SLOTS-1:0]         free_slots;
  port_message_t [1:0]          message_d;
  logic                         walker_done_d;
  logic                         walker_retry_d;

  for (genvar index = 0; index < NUM_SLOTS; index++) begin : g_free
    assign free_slots[index] = (slot[index].state == S_FREE);
  end

  // A slot offered to a sequencer takes no more joins, because the sequencer
  // takes its port mask when it accepts the offer. Later misses of the line
  // are replayed and hit once it is installed.
  always_comb begin
    offered = '0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (offer_valid[pipe]) begin
        offered[offer_slot[pipe]] = 1'b1;
      end
    end
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_intake
    pipe_op_t       op;
    lookup_result_t result;

    assign op = intake_op[pipe];
    assign result = intake_result[pipe];

    // A miss marked stale after its compare is replayed, because a snoop or
    // a register write has changed what it may install.
    assign miss[pipe] = op.valid
                     && (op.kind == OP_LOOKUP)
                     && op.waiter
                     && !flush[op.port]
                     && !op.stale
                     && ((result.outcome == OUT_MISS) || (result.outcome == OUT_REFETCH));
    assign refetch[pipe] = result.outcome == OUT_REFETCH;

    assign walk_miss[pipe] = op.valid
                          && (op.kind == OP_WALK)
                          && !op.stale
                          && (result.outcome == OUT_MISS);

    // Same line in a slot
    always_comb begin
      logic found;
      found = 1'b0;
      for (int index = 0; index < NUM_SLOTS; index++) begin
        logic same;
        same = (slot[index].line == op.line);
        joinable[pipe][index] = same
                             && (slot[index].state >= S_QUEUED)
                             && (slot[index].state <= S_READY)
                             && !offered[index];
        blocked[pipe][index] = same
                            && ((slot[index].state >= S_SERVICE) || offered[index]);
        join_first[pipe][index] = joinable[pipe][index] && !found;
        found = found || joinable[pipe][index];
      end
      join_slot[pipe] = onehot_index(join_first[pipe]);
    end

    assign do_join[pipe] = miss[pipe] && (|joinable[pipe]);
  end

  // Free slots: pipe 0 takes the first, pipe 1 the first or the second
  // Both choices come from the registered slot states, so pipe 1 does not
  // wait for pipe 0's decision except at the final select.
  logic [NUM_SLOTS-1:0] first_free;
  logic [NUM_SLOTS-1:0] second_free;
  logic [1:0]           wants;

  assign first_free = lowest(free_slots);
  assign second_free = lowest(free_slots & ~first_free);

  // A refetch after a data parity error takes a new slot when the slots of
  // its line past their offer install into its own way or only deliver.
  // A fill that installs the line into another way (a walker moving it) would
  // otherwise leave the line valid in two ways, so the refetch is replayed.
  logic [1:0][NUM_SLOTS-1:0] refetch_clash;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_wants
    for (genvar index = 0; index < NUM_SLOTS; index++) begin : g_clash
      assign refetch_clash[pipe][index] = blocked[pipe][index]
                                       && slot[index].install_ok
                                       && (slot[index].way != intake_result[pipe].alloc_way);
    end

    assign wants[pipe] = (miss[pipe] || walk_miss[pipe])
                      && !(|joinable[pipe])
                      && (refetch[pipe] ? !(|refetch_clash[pipe]) : !(|blocked[pipe]));
  end

  // A refetch is accepted when it takes its own slot; only then is the bad
  // way invalidated and the error counted. A refetch that joins another of
  // its line is the same error seen again.
  assign refetch_accept = do_allocate & refetch;

  always_comb begin
    allocate_onehot[0] = first_free;
    do_allocate[0] = wants[0] && (|first_free);
    allocate_onehot[1] = do_allocate[0] ? second_free : first_free;
    do_allocate[1] = wants[1] && (do_allocate[0] ? (|second_free) : (|first_free));
    for (int pipe = 0; pipe < 2; pipe++) begin
      allocate_slot[pipe] = onehot_index(allocate_onehot[pipe]);
    end
  end

  // Messages to the ports and the walker
  always_comb begin
    walker_done_d = 1'b0;
    walker_retry_d = 1'b0;

    for (int pipe = 0; pipe < 2; pipe++) begin
      pipe_op_t       op;
      lookup_result_t result;
      op = intake_op[pipe];
      result = intake_result[pipe];

      message_d[pipe] = '0;
      message_d[pipe].port = op.port;
      message_d[pipe].entry = op.entry;
      message_d[pipe].generation = op.generation;

      if (op.valid && op.waiter && !flush[op.port]) begin
        if (op.kind == OP_REPAIR) begin
          message_d[pipe].valid = 1'b1;
          message_d[pipe].replay = 1'b1;
        end else if (op.kind == OP_LOOKUP) begin
          if (result.outcome == OUT_REPLAY) begin
            message_d[pipe].valid = 1'b1;
            message_d[pipe].replay = 1'b1;
          end else if ((result.outcome == OUT_MISS) || (result.outcome == OUT_REFETCH)) begin
            message_d[pipe].valid = 1'b1;
            message_d[pipe].replay = op.stale || (!do_join[pipe] && !do_allocate[pipe]);
            message_d[pipe].slot = do_join[pipe] ? join_slot[pipe] : allocate_slot[pipe];
          end
        end
      end

      if (op.valid && (op.kind == OP_WALK)) begin
        if ((result.outcome == OUT_DONE) || do_allocate[pipe]) begin
          walker_done_d = 1'b1;
        end else if ((result.outcome == OUT_REPLAY) || (result.outcome == OUT_MISS)) begin
          walker_retry_d = 1'b1;
        end
      end
    end
  end

  tmr_reg #(
    .WIDTH (2 * $bits(port_message_t) + 2)
  ) u_message (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({message_d, walker_done_d, walker_retry_d}),
    .q       ({message, walker_done, walker_retry}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // ---------------------------------------------------------------------------
  // Fill buffers and AXI4
  // ---------------------------------------------------------------------------
  logic [NUM_FILL-1:0]          fill_used;
  logic [NUM_FILL-1:0]          fill_half;
  logic [NUM_FILL-1:0]          fill_half_d;
  logic [NUM_FILL-1:0]          fill_error;
  logic [NUM_FILL-1:0]          fill_error_d;
  logic [NUM_FILL-1:0]          free_fill_onehot;
  logic [FILL_W-1:0]            free_fill;
  logic [NUM_SLOTS-1:0]         queued;
  logic [NUM_SLOTS-1:0]         queued_first;
  logic [NUM_SLOTS*(NUM_SLOTS-1)/2-1:0] slot_before;
  logic [NUM_SLOTS*(NUM_SLOTS-1)/2-1:0] slot_before_d;
  logic [1:0][NUM_SLOTS-1:0]    allocated;
  logic [1:0][NUM_SLOTS-1:0]    allocated_d;
  logic                         assign_fill;
  logic [NUM_SLOTS-1:0]         issue_ready;
  logic [NUM_SLOTS-1:0]         issue_first;
  logic [NUM_FILL-1:0]          issue_wait;
  logic [NUM_FILL-1:0]          issue_oldest;
  logic [5:0]                   fill_before;
  logic [5:0]                   fill_before_d;
  logic                         ar_load;
  logic [SLOT_W-1:0]            ar_slot;
  logic                         ar_valid;
  logic                         ar_valid_d;
  logic [FILL_W-1:0]            ar_id;
  logic [FILL_W-1:0]            ar_id_d;
  logic [LINE_W-1:0]            ar_line;
  logic [LINE_W-1:0]            ar_line_d;
  logic                         r_ready;
  logic                         beat_valid;
  logic [FILL_W-1:0]            beat_id;
  logic                         beat_fail;
  logic [NUM_FILL-1:0]          outstanding;
  logic [NUM_FILL-1:0]          outstanding_d;
  logic [NUM_FILL-1:0]          accepted;
  logic [63:0]                  beat_data;
  logic                         beat_done;
  logic                         beat_error;
  logic                         beat_taken;
  logic [NUM_FILL-1:0]          fill_reading;

  always_comb begin
    fill_used = '0;
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if ((slot[index].state >= S_ISSUE) && (slot[index].state <= S_DELIVER)) begin
        fill_used[slot[index].fill] = 1'b1;
      end
    end
  end

  // Oldest queued miss gets the next free buffer
  assign free_fill_onehot = 4'(lowest(8'(~fill_used)));
  assign free_fill = FILL_W'(onehot_index(8'(free_fill_onehot)));

  for (genvar index = 0; index < NUM_SLOTS; index++) begin : g_queued
    assign queued[index] = (slot[index].state == S_QUEUED);
    assign issue_ready[index] = (slot[index].state == S_ISSUE);
  end

  // Miss queue order
  // slot_before_d gives, for each pair of slots, which one was allocated
  // first; pipe 0's allocation counts as older than pipe 1's at one edge.
  // The oldest queued slot takes the next free fill buffer.
  // The allocations of an edge are registered and enter the order one edge
  // later, because the allocation decision leaves no time for the pair
  // update. slot_before lags by that edge, and slot_before_d adds them.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_allocated
    assign allocated_d[pipe] = allocate_onehot[pipe] & {NUM_SLOTS{do_allocate[pipe]}};
  end

  tmr_reg #(
    .WIDTH (2 * NUM_SLOTS)
  ) u_allocated (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       (allocated_d),
    .q       (allocated),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // Pair update, pipe 1 last
  always_comb begin
    for (int low = 0; low < NUM_SLOTS; low++) begin
      for (int high = low + 1; high < NUM_SLOTS; high++) begin
        slot_before_d[slot_pair(SLOT_W'(low), SLOT_W'(high))] =
            allocated[1][high]
            || (!allocated[1][low]
                && (allocated[0][high]
                    || (!allocated[0][low] && slot_before[slot_pair(SLOT_W'(low), SLOT_W'(high))])));
      end
    end
  end

  always_comb begin
    for (int index = 0; index < NUM_SLOTS; index++) begin
      queued_first[index] = queued[index];
      for (int other = 0; other < NUM_SLOTS; other++) begin
        if (other < index) begin
          if (queued[other] && slot_before_d[slot_pair(SLOT_W'(other), SLOT_W'(index))]) begin
            queued_first[index] = 1'b0;
          end
        end else if (other > index) begin
          if (queued[other] && !slot_before_d[slot_pair(SLOT_W'(index), SLOT_W'(other))]) begin
            queued_first[index] = 1'b0;
          end
        end
      end
    end
  end

  tmr_reg #(
    .WIDTH (NUM_SLOTS * (NUM_SLOTS - 1) / 2)
  ) u_slot_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       (slot_before_d),
    .q       (slot_before),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  assign assign_fill = (|queued) && (|(~fill_used));
  // Read order
  // fill_before holds, for each pair of buffers, which one was given its line
  // first. Reads are issued in that order; a buffer that reads again after a
  // snoop keeps its place.
  always_comb begin
    fill_before_d = fill_before;
    if (assign_fill) begin
      for (int other = 0; other < NUM_FILL; other++) begin
        if (FILL_W'(other) < free_fill) begin
          fill_before_d[pair_index(FILL_W'(other), free_fill)] = 1'b1;
        end else if (FILL_W'(other) > free_fill) begin
          fill_before_d[pair_index(free_fill, FILL_W'(other))] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    issue_wait = '0;
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if (issue_ready[index]) begin
        issue_wait[slot[index].fill] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < NUM_FILL; buffer++) begin
      issue_oldest[buffer] = issue_wait[buffer];
      for (int other = 0; other < NUM_FILL; other++) begin
        if (other < buffer) begin
          if (issue_wait[other] && fill_before[pair_index(FILL_W'(other), FILL_W'(buffer))]) begin
            issue_oldest[buffer] = 1'b0;
          end
        end else if (other > buffer) begin
          if (issue_wait[other] && !fill_before[pair_index(FILL_W'(buffer), FILL_W'(other))]) begin
            issue_oldest[buffer] = 1'b0;
          end
        end
      end
    end
  end

  for (genvar index = 0; index < NUM_SLOTS; index++) begin : g_issue_first
    assign issue_first[index] = issue_ready[index] && issue_oldest[slot[index].fill];
  end

  tmr_reg #(
    .WIDTH (6)
  ) u_fill_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       (fill_before_d),
    .q       (fill_before),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // Read address register
  assign ar_slot = onehot_index(issue_first);
  assign ar_load = (|issue_ready) && (!ar_valid || axi_arready);

  always_comb begin
    ar_valid_d = ar_valid && !axi_arready;
    ar_id_d = ar_id;
    ar_line_d = ar_line;
    if (ar_load) begin
      ar_valid_d = 1'b1;
      ar_id_d = slot[ar_slot].fill;
      ar_line_d = slot[ar_slot].line;
    end
  end

  tmr_reg #(
    .WIDTH (1 + FILL_W + LINE_W + 1)
  ) u_ar (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({ar_valid_d, ar_id_d, ar_line_d, 1'b1}),
    .q       ({ar_valid, ar_id, ar_line, r_ready}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  assign axi_arvalid = ar_valid;
  assign axi_arid = ar_id;
  assign axi_araddr = {ar_line, 4'b0000};
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b101;
  assign axi_rready = r_ready;

  // Reads outstanding
  // A buffer takes beats only after its address was accepted, so a beat that
  // arrives on its ID before that is discarded.
  always_comb begin
    outstanding_d = outstanding;
    if (beat_done) begin
      outstanding_d[beat_id] = 1'b0;
    end
    if (ar_valid && axi_arready) begin
      outstanding_d[ar_id] = 1'b1;
    end
  end

  tmr_reg #(
    .WIDTH (NUM_FILL)
  ) u_outstanding (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       (outstanding_d),
    .q       (outstanding),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // Addresses accepted, this edge included
  always_comb begin
    accepted = outstanding;
    if (ar_valid && axi_arready) begin
      accepted[ar_id] = 1'b1;
    end
  end

  // Read data input register
  tmr_reg #(
    .WIDTH (1 + FILL_W + 1)
  ) u_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({axi_rvalid && r_ready && outstanding[axi_rid], axi_rid, axi_rresp[1]}),
    .q       ({beat_valid, beat_id, beat_fail}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  always_ff @(posedge clk) begin
    beat_data <= axi_rdata;
  end

  // Beat into its fill buffer
  // The second beat of the burst completes the line; the half counter, not
  // rlast, places the beat.
  always_comb begin
    fill_reading = '0;
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if (slot[index].state == S_READ) begin
        fill_reading[slot[index].fill] = 1'b1;
      end
    end
  end

  assign beat_taken = beat_valid && fill_reading[beat_id];
  assign beat_done = beat_taken && fill_half[beat_id];
  assign beat_error = beat_fail || fill_error[beat_id];

  always_comb begin
    fill_half_d = fill_half;
    fill_error_d = fill_error;
    if (ar_load) begin
      fill_half_d[slot[ar_slot].fill] = 1'b0;
      fill_error_d[slot[ar_slot].fill] = 1'b0;
    end
    if (beat_taken) begin
      fill_half_d[beat_id] = !fill_half[beat_id];
      fill_error_d[beat_id] = beat_error;
    end
  end

  tmr_reg #(
    .WIDTH (2 * NUM_FILL)
  ) u_fill_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({fill_half_d, fill_error_d}),
    .q       ({fill_half, fill_error}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // Predecode and parity of the beat
  logic [3:0] beat_predecode;
  logic [7:0] beat_parity;

  for (genvar instruction = 0; instruction < 2; instruction++) begin : g_predecode
    logic [6:0] opcode;
    assign opcode = beat_data[32*instruction +: 7];
    assign beat_predecode[2*instruction] = (opcode == 7'b1100011);
    assign beat_predecode[2*instruction+1] = (opcode == 7'b1101111) || (opcode == 7'b1100111);
  end

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_parity
    assign beat_parity[byte_index] = ^beat_data[8*byte_index +: 8];
  end

  // Fill buffer storage
  logic [NUM_FILL-1:0][1:0][63:0] fill_data;
  logic [NUM_FILL-1:0][1:0][3:0]  fill_predecode;
  logic [NUM_FILL-1:0][1:0][7:0]  fill_parity;
  logic [NUM_FILL-1:0][1:0]       fill_predecode_parity;
  logic [NUM_FILL-1:0]            fill_response_error;

  for (genvar buffer = 0; buffer < NUM_FILL; buffer++) begin : g_buffer
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic gated_clk;
      logic load;

      assign load = beat_taken
                 && (beat_id == FILL_W'(buffer))
                 && (fill_half[buffer] == half[0]);

      clk_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      logic [63:0] data_q;
      logic [3:0]  predecode_q;
      logic [7:0]  parity_q;
      logic        predecode_parity_q;

      always_ff @(posedge gated_clk) begin
        data_q <= beat_data;
        predecode_q <= beat_predecode;
        parity_q <= beat_parity;
        predecode_parity_q <= ^beat_predecode;
      end

      assign fill_data[buffer][half] = data_q;
      assign fill_predecode[buffer][half] = predecode_q;
      assign fill_parity[buffer][half] = parity_q;
      assign fill_predecode_parity[buffer][half] = predecode_parity_q;

      if (half == 1) begin : g_error
        logic error_q;

        always_ff @(posedge gated_clk) begin
          error_q <= beat_error;
        end

        assign fill_response_error[buffer] = error_q;
      end
    end
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_fill_group
    logic [FILL_W-1:0] buffer;
    assign buffer = fill_select[pipe];

    // A line read with an error response is delivered as zeros
    always_comb begin
      fill_group[pipe] = '0;
      fill_group[pipe].error = fill_response_error[buffer];
      if (!fill_response_error[buffer]) begin
        fill_group[pipe].data = {fill_data[buffer][1], fill_data[buffer][0]};
        fill_group[pipe].predecode = {fill_predecode[buffer][1], fill_predecode[buffer][0]};
        fill_group[pipe].byte_parity = {fill_parity[buffer][1], fill_parity[buffer][0]};
        fill_group[pipe].predecode_parity = fill_predecode_parity[buffer][1]
                                          ^ fill_predecode_parity[buffer][0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Service offers to the sequencers
  // ---------------------------------------------------------------------------
  // The lowest ready slot of each pipe is offered from a register, which
  // keeps the slot scan out of the sequencer's decision. The offer stands
  // only while its slot is still ready.
  logic [1:0]                offer_valid_d;
  logic [1:0][SLOT_W-1:0]    offer_slot_d;
  logic [1:0]                taken;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_offer
    logic [NUM_SLOTS-1:0] offer;

    always_comb begin
      for (int index = 0; index < NUM_SLOTS; index++) begin
        offer[index] = (slot[index].state == S_READY)
                    && (slot[index].line[0] == pipe[0])
                    && (slot[index].install_ok || (|slot[index].port_mask));
      end
    end

    assign offer_valid_d[pipe] = |offer;
    assign offer_slot_d[pipe] = onehot_index(lowest(offer));

    assign service_valid[pipe] = offer_valid[pipe] && (slot[offer_slot[pipe]].state == S_READY);
    assign service_slot[pipe] = offer_slot[pipe];
    assign service_install[pipe] = slot[offer_slot[pipe]].install_ok;
    assign service_fill[pipe] = slot[offer_slot[pipe]].fill;
    assign service_line[pipe] = slot[offer_slot[pipe]].line;
    assign service_way[pipe] = slot[offer_slot[pipe]].way;
    assign service_kill[pipe] = slot[offer_slot[pipe]].kill;
    assign service_kill_way[pipe] = slot[offer_slot[pipe]].kill_way;
    assign service_port_mask[pipe] = slot[offer_slot[pipe]].port_mask;
    assign taken[pipe] = service_valid[pipe] && service_taken[pipe];
  end

  tmr_reg #(
    .WIDTH (2 + 2 * SLOT_W)
  ) u_offer (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({offer_valid_d, offer_slot_d}),
    .q       ({offer_valid, offer_slot}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  for (genvar index = 0; index < NUM_SLOTS; index++) begin : g_flags
    assign slot_install_ok[index] = slot[index].install_ok;
    assign slot_stale[index] = slot[index].stale || snoop_match[index];
    assign slot_kill_ok[index] = slot[index].kill;
  end

  // An install at the edge that takes a walker fill's slot
  // A refetch or walker fill whose set and way are installed at the edge
  // that takes its slot only delivers, as does one whose set and way are
  // installed while it waits for its own install (section 7.4). Installs
  // one to four edges after its lookup's tag read are checked in the pipe.
  logic [1:0] kill_installed;
  logic [1:0] fill_installed;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_kill_installed
    assign kill_installed[pipe] = (install_valid[0]
                                   && (install_set[0] == intake_op[pipe].line[SET_W-1:0])
                                   && (install_way[0] == intake_result[pipe].kill_way))
                               || (install_valid[1]
                                   && (install_set[1] == intake_op[pipe].line[SET_W-1:0])
                                   && (install_way[1] == intake_result[pipe].kill_way));
    assign fill_installed[pipe] = ((intake_op[pipe].kind == OP_WALK) || refetch[pipe])
                               && ((install_valid[0]
                                    && (install_set[0] == intake_op[pipe].line[SET_W-1:0])
                                    && (install_way[0] == intake_result[pipe].alloc_way))
                                || (install_valid[1]
                                    && (install_set[1] == intake_op[pipe].line[SET_W-1:0])
                                    && (install_way[1] == intake_result[pipe].alloc_way)));
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  logic axi_error_d;
  logic [LINE_W-1:0] axi_error_line;

  always_comb begin
    axi_error_d = 1'b0;
    axi_error_line = '0;

    for (int index = 0; index < NUM_SLOTS; index++) begin
      slot_t current;
      slot_t next;
      current = slot[index];
      next = current;

      // Flush clears the port's waiting bit
      next.port_mask = current.port_mask & ~flush;

      // Joins
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (do_join[pipe] && join_first[pipe][index]) begin
          next.port_mask[intake_op[pipe].port] = 1'b1;
        end
      end

      // Register writes stop installs of every fill in flight
      if (cmd_window_write || cmd_invalidate_all) begin
        next.install_ok = 1'b0;
      end

      // A later reservation of the same set and way takes the way
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (do_allocate[pipe]
            && intake_result[pipe].allocate
            && (current.state >= S_QUEUED)
            && (current.state <= S_SERVICE)
            && (current.line[SET_W-1:0] == intake_op[pipe].line[SET_W-1:0])) begin
          if (current.way == intake_result[pipe].alloc_way) begin
            next.install_ok = 1'b0;
          end
        end
      end

      // An install into the set and way of a refetch or walker fill that is
      // not yet taken by its sequencer takes the way. A taken slot is the
      // only one that its sequencer installs until it is committed.
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (install_valid[pipe]
            && (current.walker || current.refetch)
            && (current.state >= S_QUEUED)
            && (current.state <= S_READY)
            && (install_set[pipe] == current.line[SET_W-1:0])
            && (install_way[pipe] == current.way)) begin
          next.install_ok = 1'b0;
        end
      end

      // An install into the way that a walker fill is to clear keeps that
      // way. A reservation alone does not, since a flush can free it.
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (install_valid[pipe]
            && (install_set[pipe] == current.line[SET_W-1:0])
            && (install_way[pipe] == current.kill_way)) begin
          next.kill = 1'b0;
        end
      end

      case (current.state)
        S_FREE: begin
          for (int pipe = 0; pipe < 2; pipe++) begin
            if (do_allocate[pipe] && allocate_onehot[pipe][index]) begin
              next.state = S_QUEUED;
              next.line = intake_op[pipe].line;
              next.way = intake_result[pipe].alloc_way;
              next.install_ok = intake_result[pipe].allocate
                             && !fill_installed[pipe]
                             && !cmd_window_write
                             && !cmd_invalidate_all;
              next.kill = intake_result[pipe].kill && !kill_installed[pipe];
              next.kill_way = intake_result[pipe].kill_way;
              next.port_mask = '0;
              next.stale = 1'b0;
              next.walker = (intake_op[pipe].kind == OP_WALK);
              next.refetch = refetch[pipe];
              next.age = '0;
              if (miss[pipe]) begin
                next.port_mask[intake_op[pipe].port] = 1'b1;
              end
            end
          end
        end

        S_QUEUED: begin
          if (!current.walker && !current.refetch && (next.port_mask == '0)) begin
            next.state = S_FREE;
          end else if (assign_fill && queued_first[index]) begin
            next.state = S_ISSUE;
            next.fill = free_fill;
          end
        end

        S_ISSUE: begin
          if (ar_load && issue_first[index]) begin
            next.state = S_READ;
            next.stale = 1'b0;
          end
        end

        // A read whose address is still waiting for arready returns the
        // written data, so only an accepted read becomes stale.
        S_READ: begin
          if (snoop_match[index] && accepted[current.fill]) begin
            next.stale = 1'b1;
          end
          if (beat_done && (beat_id == current.fill)) begin
            if (current.stale || snoop_match[index]) begin
              next.state = S_ISSUE;
              next.stale = 1'b0;
            end else begin
              next.state = S_READY;
              if (beat_error) begin
                next.install_ok = 1'b0;
                axi_error_d = 1'b1;
                axi_error_line = current.line;
              end
            end
          end
        end

        // A slot taken by a sequencer goes on even when a snoop meets it at
        // the same edge; it is then stale and the slot is cancelled.
        S_READY: begin
          if ((taken[0] && (offer_slot[0] == SLOT_W'(index)))
              || (taken[1] && (offer_slot[1] == SLOT_W'(index)))) begin
            next.state = S_SERVICE;
            if (snoop_match[index]) begin
              next.stale = 1'b1;
            end
          end else if (snoop_match[index]) begin
            next.state = S_ISSUE;
          end else if (!current.install_ok && (next.port_mask == '0)) begin
            next.state = S_FREE;
          end
        end

        S_SERVICE: begin
          if (snoop_match[index]) begin
            next.stale = 1'b1;
          end
          for (int pipe = 0; pipe < 2; pipe++) begin
            if (commit_valid[pipe] && (commit_slot[pipe] == SLOT_W'(index))) begin
              if (commit_cancel[pipe]) begin
                next.state = S_ISSUE;
                next.stale = 1'b0;
              end else begin
                next.state = S_DELIVER;
              end
            end
          end
        end

        S_DELIVER: begin
          for (int pipe = 0; pipe < 2; pipe++) begin
            if (intake_op[pipe].valid
                && ((intake_op[pipe].kind == OP_INSTALL) || (intake_op[pipe].kind == OP_DELIVER))
                && (intake_op[pipe].slot == SLOT_W'(index))) begin
              next.state = (intake_op[pipe].kind == OP_INSTALL) ? S_RECENT : S_FREE;
              next.age = RECENT_CYCLES;
            end
          end
        end

        default: begin
          if (current.age == '0) begin
            next.state = S_FREE;
          end else begin
            next.age = current.age - 1'b1;
          end
        end
      endcase

      slot_d[index] = next;
    end
  end

  tmr_reg #(
    .WIDTH (NUM_SLOTS * $bits(slot_t))
  ) u_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       (slot_d),
    .q       (slot),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // Status
  always_comb begin
    fill_busy = 1'b0;
    walker_fills_busy = 1'b0;
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if ((slot[index].state != S_FREE) && (slot[index].state != S_RECENT)) begin
        fill_busy = 1'b1;
        walker_fills_busy = walker_fills_busy || slot[index].walker;
      end
    end
  end

  // Read errors
  assign error_valid = axi_error_d;

  always_comb begin
    error_event = '0;
    error_event.kind = ERR_AXI;
    error_event.set = axi_error_line[SET_W-1:0];
    error_event.line = axi_error_line;
  end

  // Lowest set bit
  function automatic logic [NUM_SLOTS-1:0] lowest(input logic [NUM_SLOTS-1:0] bits);
    logic [NUM_SLOTS-1:0] chosen;
    logic                 found;
    chosen = '0;
    found = 1'b0;
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if (bits[index] && !found) begin
        chosen[index] = 1'b1;
        found = 1'b1;
      end
    end
    return chosen;
  endfunction

  // Bit of the buffer pair (first, second), first below second
  function automatic int pair_index(input logic [FILL_W-1:0] first, input logic [FILL_W-1:0] second);
    int result;
    result = 0;
    case ({first, second})
      4'b0001: result = 0;
      4'b0010: result = 1;
      4'b0011: result = 2;
      4'b0110: result = 3;
      4'b0111: result = 4;
      default: result = 5;
    endcase
    return result;
  endfunction

  // Bit of the slot pair (first, second), first below second
  function automatic int slot_pair(input logic [SLOT_W-1:0] first, input logic [SLOT_W-1:0] second);
    int result;
    result = 0;
    for (int low = 0; low < NUM_SLOTS; low++) begin
      for (int high = low + 1; high < NUM_SLOTS; high++) begin
        if ((SLOT_W'(low) == first) && (SLOT_W'(high) == second)) begin
          result = low * NUM_SLOTS - low * (low + 1) / 2 + high - low - 1;
        end
      end
    end
    return result;
  endfunction

  // Index of a one-hot vector
  function automatic logic [SLOT_W-1:0] onehot_index(input logic [NUM_SLOTS-1:0] bits);
    logic [SLOT_W-1:0] index_value;
    index_value = '0;
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if (bits[index]) begin
        index_value = index_value | SLOT_W'(index);
      end
    end
    return index_value;
  endfunction

endmodule
