// -----------------------------------------------------------------------------
// tag_pipe.sv : tag lookup pipeline for the sets of one bank
// -----------------------------------------------------------------------------
module tag_pipe
  import icache_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [NUM_PORTS-1:0]     flush,

  // Configuration
  input  logic                     cfg_enable,
  input  logic [4:0]               cfg_window,
  input  logic [NUM_WAYS-1:0]      cfg_lock,
  input  logic                     clear_all,

  // Operation from the arbiter
  input  pipe_op_t                 issue_op,
  input  logic                     issue_possible,

  // Snoop broadcast from the intake register
  input  logic                     snoop_valid,
  input  logic [LINE_W-1:0]        snoop_line,

  // Valid bits
  output logic [SET_W-1:0]         valid_set,
  input  logic [NUM_WAYS-1:0]      valid_ways,
  output logic [1:0]               clear_valid,
  output logic [1:0][SET_W-1:0]    clear_set,
  output logic [1:0][NUM_WAYS-1:0] clear_mask,

  // Sequencer
  output logic                     repair_request,
  output pipe_op_t                 repair_op,
  output logic [1:0]               repair_way,
  input  logic                     repair_ready,
  input  logic                     record_armed,
  input  logic                     record_fresh,
  input  logic [SET_W-1:0]         record_set,
  input  logic [1:0]               record_way,
  input  logic                     tag_write,
  input  logic [ROW_W-1:0]         tag_write_data,
  input  logic [ROW_W-1:0]         tag_write_mask,

  // Data bank
  output logic                     bank_enable,
  output logic                     bank_write,
  output logic [8:0]               bank_address,
  output pipe_op_t                 bank_op,
  output lookup_result_t           bank_result,
  input  logic                     bank_data_error,
  input  logic                     bank_predecode_error,
  output logic [FILL_W-1:0]        fill_select,
  output logic                     fill_load,

  // Refill intake
  output pipe_op_t                 intake_op,
  output lookup_result_t           intake_result,
  input  logic                     refetch_accept,

  // Errors
  output logic [2:0]               error_valid,
  output error_event_t [2:0]       error_event
);

  // Late stages
  // After the compare the way travels in the result, and the refill intake
  // needs neither the fill buffer nor the port mask, so those fields are not
  // registered there.
  typedef struct packed {
    logic                 valid;
    logic [2:0]           kind;
    logic                 waiter;
    logic [1:0]           port;
    logic [ENTRY_W-1:0]   entry;
    logic                 generation;
    logic [LINE_W-1:0]    line;
    logic [SLOT_W-1:0]    slot;
    logic [FILL_W-1:0]    fill;
    logic [NUM_PORTS-1:0] port_mask;
    logic                 stale;
  } late_op_t;

  // Stage 4 needs no fill buffer either: the fill group register is loaded
  // from stage 3's (cycle 4)
  typedef struct packed {
    logic                 valid;
    logic [2:0]           kind;
    logic                 waiter;
    logic [1:0]           port;
    logic [ENTRY_W-1:0]   entry;
    logic                 generation;
    logic [LINE_W-1:0]    line;
    logic [SLOT_W-1:0]    slot;
    logic [NUM_PORTS-1:0] port_mask;
    logic                 stale;
  } bank_late_t;

  typedef struct packed {
    logic                 valid;
    logic [2:0]           kind;
    logic                 waiter;
    logic [1:0]           port;
    logic [ENTRY_W-1:0]   entry;
    logic                 generation;
    logic [LINE_W-1:0]    line;
    logic [SLOT_W-1:0]    slot;
    logic                 stale;
    logic [2:0]           outcome;
    logic                 allocate;
    logic [1:0]           alloc_way;
    logic                 kill;
    logic [1:0]           kill_way;
    logic                 predecode_only;
    logic                 clear_ok;
  } intake_t;

  pipe_op_t       stage1;
  pipe_op_t       stage1_d;
  pipe_op_t       stage2;
  pipe_op_t       stage2_d;
  logic [NUM_WAYS-1:0] stage2_valid;
  pipe_op_t       stage3;
  late_op_t       stage3_q;
  pipe_op_t       stage3_d;
  lookup_result_t result3;
  lookup_result_t result3_d;
  pipe_op_t       stage4;
  bank_late_t     stage4_q;
  pipe_op_t       stage4_d;
  lookup_result_t result4;
  pipe_op_t       stage5_d;
  intake_t        intake_d;
  intake_t        intake_q;
  lookup_result_t result5_d;

  logic                local_snoop_valid;
  logic [LINE_W-1:0]   local_snoop_line;
  logic                previous_snoop_valid;
  logic [LINE_W-1:0]   previous_snoop_line;
  logic [ROW_W-1:0]    tag_rdata;
  logic [ROW_W-1:0]    tag_row;
  logic [3:0]          plru_read;
  logic [3:0]          plru_q;
  logic                plru_write;
  logic [3:0]          plru_write_state;

  // Snoop line, registered at the pipe
  // The operation entering the pipe is compared one edge later, against the
  // line of the previous cycle, to keep the compare out of the arbiter's
  // path. It still becomes stale before its compare stage.
  tmr_reg #(
    .WIDTH (2 * (1 + LINE_W))
  ) u_snoop (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({snoop_valid, snoop_line, local_snoop_valid, local_snoop_line}),
    .q       ({local_snoop_valid, local_snoop_line, previous_snoop_valid, previous_snoop_line}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // Stage advance
  // Flush removes a port's lookups and waiters; a snoop of the line marks
  // the operation stale at the edge it passes. Lookups that meet INVALIDATE
  // or a WINDOW write are repeated after it.
  function automatic pipe_op_t advance(
    input pipe_op_t             op,
    input logic [NUM_PORTS-1:0] port_flush,
    input logic                 snoop_seen,
    input logic [LINE_W-1:0]    snoop_seen_line,
    input logic                 clear_seen
  );
    pipe_op_t next;
    next = op;
    if (op.waiter && port_flush[op.port]) begin
      next.waiter = 1'b0;
      if (op.kind == OP_LOOKUP) begin
        next.valid = 1'b0;
      end
    end
    if (snoop_seen && (op.line == snoop_seen_line)) begin
      next.stale = 1'b1;
    end
    if (clear_seen && ((op.kind == OP_LOOKUP) || (op.kind == OP_WALK))) begin
      next.stale = 1'b1;
    end
    return next;
  endfunction

  function automatic late_op_t to_late(input pipe_op_t op);
    late_op_t late;
    late.valid = op.valid;
    late.kind = op.kind;
    late.waiter = op.waiter;
    late.port = op.port;
    late.entry = op.entry;
    late.generation = op.generation;
    late.line = op.line;
    late.slot = op.slot;
    late.fill = op.fill;
    late.port_mask = op.port_mask;
    late.stale = op.stale;
    return late;
  endfunction

  function automatic bank_late_t to_bank_late(input pipe_op_t op);
    bank_late_t late;
    late.valid = op.valid;
    late.kind = op.kind;
    late.waiter = op.waiter;
    late.port = op.port;
    late.entry = op.entry;
    late.generation = op.generation;
    late.line = op.line;
    late.slot = op.slot;
    late.port_mask = op.port_mask;
    late.stale = op.stale;
    return late;
  endfunction

  function automatic pipe_op_t from_bank_late(input bank_late_t late);
    pipe_op_t op;
    op = '0;
    op.valid = late.valid;
    op.kind = late.kind;
    op.waiter = late.waiter;
    op.port = late.port;
    op.entry = late.entry;
    op.generation = late.generation;
    op.line = late.line;
    op.slot = late.slot;
    op.port_mask = late.port_mask;
    op.stale = late.stale;
    return op;
  endfunction

  function automatic pipe_op_t from_late(input late_op_t late);
    pipe_op_t op;
    op = '0;
    op.valid = late.valid;
    op.kind = late.kind;
    op.waiter = late.waiter;
    op.port = late.port;
    op.entry = late.entry;
    op.generation = late.generation;
    op.line = late.line;
    op.slot = late.slot;
    op.fill = late.fill;
    op.port_mask = late.port_mask;
    op.stale = late.stale;
    return op;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle 1: tag copy and valid read address
  // ---------------------------------------------------------------------------
  // The entering operation needs no advance: port lookups come without a
  // flushed port, slots carry their own waiter, an operation issued with a
  // register write reads the valid bits after it, and its snoop compare is
  // made at the next stage.
  assign stage1_d = issue_op;

  sram_tag u_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue_possible || tag_write),
    .write   (tag_write),
    .addr    (issue_op.line[SET_W-1:0]),
    .wdata   (tag_write_data),
    .mask    (tag_write_mask),
    .rdata   (tag_rdata)
  );

  tmr_reg #(
    .WIDTH ($bits(pipe_op_t))
  ) u_stage1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       (stage1_d),
    .q       (stage1),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // ---------------------------------------------------------------------------
  // Cycle 2: tag access, valid and replacement bits
  // ---------------------------------------------------------------------------
  assign valid_set = stage1.line[SET_W-1:0];
  assign stage2_d = advance(advance(stage1, flush, local_snoop_valid, local_snoop_line, clear_all),
                           '0, previous_snoop_valid, previous_snoop_line, 1'b0);

  always_ff @(posedge clk) begin
    tag_row <= tag_rdata;
  end

  replacement #(
    .SETS       (NUM_SETS / 2),
    .GROUP_SETS (16)
  ) u_replacement (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_index  (stage1.line[SET_W-1:1]),
    .read_state  (plru_read),
    .write_valid (plru_write),
    .write_index (stage2.line[SET_W-1:1]),
    .write_state (plru_write_state)
  );

  always_ff @(posedge clk) begin
    plru_q <= plru_read;
  end

  tmr_reg #(
    .WIDTH ($bits(pipe_op_t) + NUM_WAYS)
  ) u_stage2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({stage2_d, valid_ways}),
    .q       ({stage2, stage2_valid}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // ---------------------------------------------------------------------------
  // Cycle 3: parity, compare, hit way, victim
  // ---------------------------------------------------------------------------
  logic [TAG_W-1:0]    line_tag;
  logic [SET_W-1:0]    line_set;
  logic [NUM_WAYS-1:0] parity_ok;
  logic [NUM_WAYS-1:0] match;
  logic [NUM_WAYS-1:0] good_hit;
  logic [NUM_WAYS-1:0] bad_word;
  logic                any_hit;
  logic                multiple_hit;
  logic [1:0]          hit_way;
  logic [1:0]          bad_way;
  logic                in_window;
  logic                cacheable;
  logic                plru_ok;
  logic [2:0]          plru_bits;
  logic                victim_found;
  logic [1:0]          victim_way;
  logic                lookup3;
  logic                walk3;
  logic                hard_fault;
  logic                before_repair;
  logic                start_repair;

  assign line_tag = stage2.line[SET_W +: TAG_W];
  assign line_set = stage2.line[SET_W-1:0];
  assign in_window = (stage2.line[LINE_W-1 -: 5] == cfg_window);
  assign lookup3 = stage2.valid && (stage2.kind == OP_LOOKUP);
  assign walk3 = stage2.valid && (stage2.kind == OP_WALK);

  // The walker installs even while the cache is disabled
  assign cacheable = in_window && (cfg_enable || walk3);

  // Way compare
  for (genvar way = 0; way < NUM_WAYS; way++) begin : g_way
    logic [WORD_W-1:0] word;
    assign word = tag_row[WORD_W*way +: WORD_W];
    assign parity_ok[way] = !(^word);
    assign match[way] = stage2_valid[way] && (word[TAG_W-1:0] == line_tag);
    assign good_hit[way] = match[way] && parity_ok[way] && cacheable;
    assign bad_word[way] = stage2_valid[way] && !parity_ok[way];
  end

  assign any_hit = |good_hit;
  assign multiple_hit = (good_hit[0] && (|good_hit[3:1]))
                     || (good_hit[1] && (|good_hit[3:2]))
                     || (good_hit[2] && good_hit[3]);
  assign hit_way = first_way(good_hit);
  assign bad_way = first_way(bad_word);

  assign hard_fault = (|bad_word)
                   && record_armed
                   && (record_set == line_set)
                   && (record_way == bad_way);

  // A lookup that read the word just before its repair write is replayed
  // without a new repair or count.
  assign before_repair = record_fresh
                      && (record_set == line_set)
                      && bad_word[record_way];

  // Victim
  // Invalid unlocked ways first, then the pseudo-LRU tree steered around
  // locked ways.
  assign plru_ok = !(^plru_q);
  assign plru_bits = plru_ok ? plru_q[2:0] : 3'b000;

  always_comb begin
    logic [NUM_WAYS-1:0] open_ways;
    logic [NUM_WAYS-1:0] empty_ways;
    logic                left_open;
    logic                right_open;
    logic                go_right;

    go_right = 1'b0;
    open_ways = ~cfg_lock;
    empty_ways = open_ways & ~stage2_valid;
    left_open = open_ways[0] || open_ways[1];
    right_open = open_ways[2] || open_ways[3];
    victim_found = |open_ways;

    if (|empty_ways) begin
      victim_way = first_way(empty_ways);
    end else begin
      go_right = plru_bits[0] ? right_open : !left_open;
      if (go_right) begin
        if (plru_bits[2]) begin
          victim_way = open_ways[3] ? 2'd3 : 2'd2;
        end else begin
          victim_way = open_ways[2] ? 2'd2 : 2'd3;
        end
      end else begin
        if (plru_bits[1]) begin
          victim_way = open_ways[1] ? 2'd1 : 2'd0;
        end else begin
          victim_way = open_ways[0] ? 2'd0 : 2'd1;
        end
      end
    end
  end

  // Outcome
  always_comb begin
    stage3_d = advance(stage2, flush, local_snoop_valid, local_snoop_line, clear_all);
    result3_d = '0;
    result3_d.hit_way = hit_way;
    start_repair = 1'b0;

    if (lookup3 || walk3) begin
      if (stage2.stale) begin
        result3_d.outcome = OUT_REPLAY;
      end else if (!cacheable) begin
        result3_d.outcome = lookup3 ? OUT_MISS : OUT_DONE;
      end else if (multiple_hit) begin
        result3_d.outcome = OUT_REPLAY;
      end else if (any_hit) begin
        if (lookup3) begin
          result3_d.outcome = OUT_HIT;
        end else if (hit_way == stage2.way) begin
          result3_d.outcome = OUT_DONE;
        end else begin
          result3_d.outcome = OUT_MISS;
          result3_d.allocate = 1'b1;
          result3_d.alloc_way = stage2.way;
          result3_d.kill = 1'b1;
          result3_d.kill_way = hit_way;
        end
        start_repair = (|bad_word) && !hard_fault && !before_repair && repair_ready;
      end else if (|bad_word) begin
        result3_d.outcome = OUT_REPLAY;
        if (!hard_fault && !before_repair && repair_ready) begin
          start_repair = 1'b1;
          if (lookup3) begin
            result3_d.outcome = OUT_NONE;
          end
        end
      end else begin
        result3_d.outcome = OUT_MISS;
        if (lookup3) begin
          result3_d.allocate = victim_found;
          result3_d.alloc_way = victim_way;
        end else begin
          result3_d.allocate = 1'b1;
          result3_d.alloc_way = stage2.way;
        end
      end
    end

    if (start_repair && lookup3 && !any_hit) begin
      stage3_d.waiter = 1'b0;
    end
  end

  // Repair hand-off
  assign repair_request = start_repair;
  assign repair_way = bad_way;

  always_comb begin
    repair_op = stage2;
    repair_op.waiter = lookup3 && !any_hit && stage2.waiter && !flush[stage2.port];
  end

  // Replacement update
  always_comb begin
    logic [2:0] bits;
    logic [1:0] touched;
    logic       touch;
    bits = plru_bits;
    touched = (result3_d.outcome == OUT_HIT) ? hit_way : victim_way;
    touch = lookup3 && !stage2.stale
         && ((result3_d.outcome == OUT_HIT)
          || ((result3_d.outcome == OUT_MISS) && result3_d.allocate));

    if (touch) begin
      bits[0] = !touched[1];
      if (touched[1]) begin
        bits[2] = !touched[0];
      end else begin
        bits[1] = !touched[0];
      end
    end

    plru_write = touch || ((lookup3 || walk3) && !plru_ok);
    plru_write_state = {^bits, bits};
  end

  // Installs after a lookup's tag read
  // A clear decided from an earlier tag read must not remove a line that an
  // install wrote into the same way since. Those installs are the younger
  // install slots still in the pipe (an install at the clear edge itself
  // wins in the valid array).
  logic [NUM_WAYS-1:0] installed3;
  logic [NUM_WAYS-1:0] installed5;
  logic [1:0]          stage3_way;

  function automatic logic [NUM_WAYS-1:0] install_here(
    input pipe_op_t         op,
    input logic [1:0]       way,
    input logic [SET_W-1:0] set
  );
    logic [NUM_WAYS-1:0] ways;
    ways = '0;
    if (op.valid && (op.kind == OP_INSTALL) && (op.line[SET_W-1:0] == set)) begin
      ways[way] = 1'b1;
    end
    return ways;
  endfunction

  assign installed3 = install_here(stage1, stage1.way, line_set);
  assign installed5 = install_here(stage1, stage1.way, stage4.line[SET_W-1:0])
                    | install_here(stage2, stage2.way, stage4.line[SET_W-1:0])
                    | install_here(stage3, stage3_way, stage4.line[SET_W-1:0]);

  tmr_reg #(
    .WIDTH (2)
  ) u_stage3_way (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       (stage2.way),
    .q       (stage3_way),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // Valid clears: multiple hit, hard fault
  always_comb begin
    clear_valid[0] = 1'b0;
    clear_set[0] = line_set;
    clear_mask[0] = '0;
    if ((lookup3 || walk3) && !stage2.stale && cacheable) begin
      if (multiple_hit) begin
        clear_valid[0] = 1'b1;
        clear_mask[0] = good_hit & ~installed3;
      end else if (!any_hit && hard_fault) begin
        clear_valid[0] = 1'b1;
        clear_mask[0][bad_way] = !installed3[bad_way];
      end
    end
  end

  // Tag and replacement errors
  always_comb begin
    error_valid[0] = 1'b0;
    error_event[0] = '0;
    error_event[0].set = line_set;
    error_event[0].line = stage2.line;
    error_event[0].way = bad_way;
    error_event[0].kind = ERR_TAG_PARITY;
    if ((lookup3 || walk3) && !stage2.stale && cacheable) begin
      if (multiple_hit) begin
        error_valid[0] = 1'b1;
        error_event[0].kind = ERR_MULTI_HIT;
        error_event[0].way = hit_way;
      end else if (!any_hit && hard_fault) begin
        error_valid[0] = 1'b1;
        error_event[0].kind = ERR_TAG_HARD;
      end else if (start_repair) begin
        error_valid[0] = 1'b1;
      end
    end

    error_valid[1] = (lookup3 || walk3) && !plru_ok;
    error_event[1] = '0;
    error_event[1].kind = ERR_REPL_PARITY;
    error_event[1].set = line_set;
    error_event[1].line = stage2.line;
  end

  // Data address
  // Every lookup reads the bank, and an install slot writes it from the fill
  // buffer. The enable comes from the stage register, because the macro's
  // enable has the longer setup; only the address waits for the compare.
  always_comb begin
    bank_enable = lookup3;
    bank_write = 1'b0;
    bank_address = {line_set[SET_W-1:1], hit_way};
    if (stage2.valid && (stage2.kind == OP_INSTALL)) begin
      bank_enable = 1'b1;
      bank_write = 1'b1;
      bank_address = {line_set[SET_W-1:1], stage2.way};
    end
  end

  // Fill buffer read by the bank
  // An install reads its buffer in cycle 3 to write the bank. A fill slot
  // reads its buffer in cycle 4 into the bank's fill group register, loaded
  // at slot edge 4, which then drives the response bus in cycle 5 as the
  // output registers do for a lookup. Slots of one sequencer are at
  // least three cycles apart, so the two reads never need the buffer in one
  // cycle. A fill slot keeps its buffer until it is freed after delivery,
  // so the register holds the buffer's group in cycle 5.
  assign fill_select = (stage2.valid && (stage2.kind == OP_INSTALL)) ? stage2.fill : stage3.fill;
  assign fill_load = stage3.valid && ((stage3.kind == OP_INSTALL) || (stage3.kind == OP_DELIVER));

  one_fill_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(stage2.valid && (stage2.kind == OP_INSTALL) && fill_load)
  );

  tmr_reg #(
    .WIDTH ($bits(late_op_t) + $bits(lookup_result_t))
  ) u_stage3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({to_late(stage3_d), result3_d}),
    .q       ({stage3_q, result3}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  assign stage3 = from_late(stage3_q);

  // ---------------------------------------------------------------------------
  // Cycle 4: data and companion access
  // ---------------------------------------------------------------------------
  assign stage4_d = advance(stage3, flush, local_snoop_valid, local_snoop_line, clear_all);

  tmr_reg #(
    .WIDTH ($bits(bank_late_t) + $bits(lookup_result_t))
  ) u_stage4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({to_bank_late(stage4_d), result3}),
    .q       ({stage4_q, result4}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  assign stage4 = from_bank_late(stage4_q);

  assign bank_op = stage4;
  assign bank_result = result4;

  // ---------------------------------------------------------------------------
  // Cycle 5: data parity, response bus, refill intake
  // ---------------------------------------------------------------------------
  logic hit5;
  logic data_bad5;

  assign hit5 = stage4.valid
             && (stage4.kind == OP_LOOKUP)
             && (result4.outcome == OUT_HIT);
  assign data_bad5 = hit5
                  && !stage4.stale
                  && (bank_data_error || bank_predecode_error);

  // A data or predecode parity error turns the hit into a refetch of the
  // same set and way. The line stays valid until the refill engine accepts
  // the refetch, so a refetch without a free slot is only replayed. A
  // refetch or walker fill bound to a way that an install has written since
  // the lookup's tag read only delivers its line, and a walker fill does not
  // clear the other way of its line once an install has written that way.
  always_comb begin
    stage5_d = advance(stage4, flush, local_snoop_valid, local_snoop_line, clear_all);
    result5_d = result4;
    if (hit5 && stage4.stale) begin
      result5_d.outcome = OUT_REPLAY;
    end else if (data_bad5) begin
      result5_d.outcome = OUT_REFETCH;
      result5_d.allocate = !installed5[result4.hit_way];
      result5_d.alloc_way = result4.hit_way;
    end else if ((stage4.kind == OP_WALK) && installed5[result4.alloc_way]) begin
      result5_d.allocate = 1'b0;
    end
    if (installed5[result4.kill_way]) begin
      result5_d.kill = 1'b0;
    end
  end

  // Refill intake register
  always_comb begin
    intake_d.valid = stage5_d.valid;
    intake_d.kind = stage5_d.kind;
    intake_d.waiter = stage5_d.waiter;
    intake_d.port = stage5_d.port;
    intake_d.entry = stage5_d.entry;
    intake_d.generation = stage5_d.generation;
    intake_d.line = stage5_d.line;
    intake_d.slot = stage5_d.slot;
    intake_d.stale = stage5_d.stale;
    intake_d.outcome = result5_d.outcome;
    intake_d.allocate = result5_d.allocate;
    intake_d.alloc_way = result5_d.alloc_way;
    intake_d.kill = result5_d.kill;
    intake_d.kill_way = result5_d.kill_way;
    intake_d.predecode_only = !bank_data_error;
    intake_d.clear_ok = !installed5[result4.hit_way];
  end

  tmr_reg #(
    .WIDTH ($bits(intake_t))
  ) u_stage5 (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       (intake_d),
    .q       (intake_q),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // Accepted refetch
  // The bad way is invalidated unless an install has written it since the
  // lookup's tag read (checked up to the intake register, and here for the
  // install slot in stage 1; an install at this edge wins in the valid
  // array). The error is counted once, by the refetch that took a slot.
  // A refetch or walker fill also loses its install to the install slot in
  // stage 1; the refill engine checks the installs from the next edge on.
  logic                refetch_here;
  logic                fixed_way;
  logic [NUM_WAYS-1:0] installed6;

  assign refetch_here = refetch_accept && (intake_q.outcome == OUT_REFETCH);
  assign fixed_way = (intake_q.outcome == OUT_REFETCH) || (intake_q.kind == OP_WALK);
  assign installed6 = install_here(stage1, stage1.way, intake_q.line[SET_W-1:0]);
  assign clear_valid[1] = refetch_here;
  assign clear_set[1] = intake_q.line[SET_W-1:0];

  always_comb begin
    clear_mask[1] = '0;
    clear_mask[1][intake_q.alloc_way] = intake_q.clear_ok && !installed6[intake_q.alloc_way];
  end

  assign error_valid[2] = refetch_here;

  always_comb begin
    error_event[2] = '0;
    error_event[2].kind = intake_q.predecode_only ? ERR_PREDECODE : ERR_DATA_PARITY;
    error_event[2].set = intake_q.line[SET_W-1:0];
    error_event[2].way = intake_q.alloc_way;
    error_event[2].line = intake_q.line;
  end

  always_comb begin
    intake_op = '0;
    intake_op.valid = intake_q.valid;
    intake_op.kind = intake_q.kind;
    intake_op.waiter = intake_q.waiter;
    intake_op.port = intake_q.port;
    intake_op.entry = intake_q.entry;
    intake_op.generation = intake_q.generation;
    intake_op.line = intake_q.line;
    intake_op.slot = intake_q.slot;
    intake_op.stale = intake_q.stale;
    intake_result = '0;
    intake_result.outcome = intake_q.outcome;
    intake_result.allocate = intake_q.allocate
                          && !(fixed_way && installed6[intake_q.alloc_way]);
    intake_result.alloc_way = intake_q.alloc_way;
    intake_result.kill = intake_q.kill && !installed6[intake_q.kill_way];
    intake_result.kill_way = intake_q.kill_way;
  end

  // At most one way hits with good parity
  // Only an injected fault that leaves two valid copies of a line can
  // fire this; the pipe then counts a multiple hit and clears both ways.
  hit_onehot : assert property (
    @(posedge clk) disable iff (!rst_n)
    !lookup3 || ((good_hit & (good_hit - 1'b1)) == '0)
  );

  // Lowest set bit
  function automatic logic [1:0] first_way(input logic [NUM_WAYS-1:0] ways);
    logic [1:0] way;
    way = 2'd0;
    for (int index = NUM_WAYS - 1; index >= 0; index--) begin
      if (ways[index]) begin
        way = 2'(index);
      end
    end
    return way;
  endfunction

endmodule
