// -----------------------------------------------------------------------------
// icache_reset_skew_tb.sv : one domain's reset alone, with reset tree skew, at
// offsets swept across a clock edge, on the registers and their APB3 bridge
// -----------------------------------------------------------------------------
// The bench drives csr alone. Its handshake registers are compiled from bench
// models of tmr_reg and sync_tmr, made from the RTL by
// scripts/reset_skew_models.py, in which each instance sees its reset pin
// after the delay that skew_of gives for its name (Instruction cache
// specification, section Resets: nothing bounds the skew of a reset tree's
// assertion). The delays follow the failure it looks for: the clk side's
// acknowledge and response registers 0.15 ns after its request synchronizer,
// the held command 0.3 ns after, and on the pclk side the acknowledge
// synchronizer 0.15 ns after the request register.
//
// Part A: after one APB3 write (an odd number of transfers, so both toggles
// rest at 1), prst_n falls alone at an offset before a clk edge, swept in
// 0.01 ns steps. While it is low and after it, no register may change and no
// write may be performed again (Instruction cache interface, sections 5.1
// and 5.2).
//
// Part B: the same with rst_n alone, swept across a pclk edge. The bridge must
// give no answer while the bus is idle, the clk registers take their reset
// values, and the next write is performed once.
//
// Part C: a prst_n pulse of 1 ns that ends before the next clk edge, so that
// the clk side's copy of prst_n is released two edges later, while the
// request register, whose reset +request_skew delays, may still hold 1 at
// the first edge. No register may change, as in part A.
//
// Every failure prints a line that starts with 'RESET SKEW FAIL' and ends
// the run with $error; the last line is 'RESET SKEW PASS' or
// 'RESET SKEW FAIL' with the counts.
`timescale 1ns / 1ps

package icache_reset_skew_pkg;

  // Delays in ns; +command_skew=NS changes the held command's
  realtime clk_side_skew  = 0.15;
  realtime pclk_side_skew = 0.15;

  function automatic realtime command_skew();
    real value;
    if ($value$plusargs("command_skew=%f", value)) begin
      return value;
    end
    return 0.30;
  endfunction

  // +request_skew=NS delays the reset of the pclk side's request register,
  // within the 8 ns that the constraints allow a reset's assertion
  function automatic realtime request_skew();
    real value;
    if ($value$plusargs("request_skew=%f", value)) begin
      return value;
    end
    return 0.0;
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Reset delay of one handshake register, by its instance name
  function automatic realtime skew_of(string path);
    if (ends_with(path, "u_dut.u_acknowledge") ||
        ends_with(path, "u_dut.u_response_slverr") ||
        ends_with(path, "u_dut.u_response_rdata")) begin
      return clk_side_skew;
    end
    if (ends_with(path, "u_bridge.u_write") ||
        ends_with(path, "u_bridge.u_address") ||
        ends_with(path, "u_bridge.u_wdata")) begin
      return command_skew();
    end
    if (ends_with(path, "u_bridge.u_acknowledge_sync")) begin
      return pclk_side_skew;
    end
    if (ends_with(path, "u_bridge.u_request")) begin
      return request_skew();
    end
    return 0.0;
  endfunction

endpackage

module icache_reset_skew_tb;

  import icache_pkg::*;

  localparam realtime CLK_HALF  = 4.0;
  localparam realtime PCLK_HALF = 20.0;
  localparam realtime PCLK_LAG  = 1.3;

  // Offsets of the reset's fall before the chosen edge, in ns
  localparam int      OFFSET_STEPS = 61;
  localparam realtime OFFSET_FIRST = -0.10;
  localparam realtime OFFSET_STEP  = 0.01;
  localparam realtime RESET_LOW    = 100.0;

  // Part C: offsets before the edge and the pulse width, in ns
  localparam int      SHORT_STEPS  = 4;
  localparam realtime SHORT_FIRST  = 2.5;
  localparam realtime SHORT_STEP   = 1.0;
  localparam realtime SHORT_LOW    = 1.0;

  // Register offsets (Instruction cache interface, register map)
  localparam logic [11:0] OFFSET_CTRL       = 12'h000;
  localparam logic [11:0] OFFSET_WINDOW     = 12'h008;
  localparam logic [11:0] OFFSET_LOCK       = 12'h00C;
  localparam logic [11:0] OFFSET_DESC3_ADDR = 12'h038;
  localparam logic [11:0] OFFSET_DESC3_CTRL = 12'h03C;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the design
  // ---------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic prst_n    = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_rst_n;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(PCLK_LAG);
    forever #(PCLK_HALF) pclk = !pclk;
  end

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic                               cfg_enable;
  logic [4:0]                         cfg_window;
  logic [NUM_WAYS-1:0]                cfg_lock;
  logic                               cmd_invalidate_all;
  logic                               cmd_window_write;
  logic                               cmd_walker_start;
  logic [NUM_DESC-1:0][LINE_W-1:0]    desc_line;
  logic [NUM_DESC-1:0][8:0]           desc_count;
  logic [NUM_DESC-1:0][1:0]           desc_way;
  logic [NUM_DESC-1:0]                desc_enable;
  error_event_t [1:0]                 error_event;

  assign error_event = '0;

  // The clk domain's reset, as at the top of the block
  rst_sync u_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (clk_rst_n)
  );

  csr u_dut (
    .clk                (clk),
    .clk_rst_n          (clk_rst_n),
    .pclk               (pclk),
    .async_rst_n        (rst_n),
    .async_prst_n       (prst_n),
    .scan_mode          (scan_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .cfg_enable         (cfg_enable),
    .cfg_window         (cfg_window),
    .cfg_lock           (cfg_lock),
    .cmd_invalidate_all (cmd_invalidate_all),
    .cmd_window_write   (cmd_window_write),
    .cmd_walker_start   (cmd_walker_start),
    .desc_line          (desc_line),
    .desc_count         (desc_count),
    .desc_way           (desc_way),
    .desc_enable        (desc_enable),
    .status_walker_busy (1'b0),
    .status_fill_busy   (1'b0),
    .error_valid        (2'b00),
    .error_event        (error_event)
  );

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int unsigned failures = 0;
  int unsigned invalidate_pulses = 0;
  int unsigned window_pulses = 0;
  int unsigned walk_pulses = 0;
  int unsigned answers = 0;

  always @(posedge clk) begin
    if (cmd_invalidate_all === 1'b1) invalidate_pulses++;
    if (cmd_window_write === 1'b1) window_pulses++;
    if (cmd_walker_start === 1'b1) walk_pulses++;
  end

  always @(posedge pclk) begin
    if (apb_pready === 1'b1) answers++;
  end

  task automatic fail(string what);
    failures++;
    $display("RESET SKEW FAIL at %0.3f ns: %s", $realtime, what);
  endtask

  // Every clk register output, packed for comparison
  function automatic logic [511:0] register_outputs();
    return {cfg_enable, cfg_window, cfg_lock, desc_line, desc_count, desc_way, desc_enable};
  endfunction

  // ---------------------------------------------------------------------------
  // APB3 master
  // ---------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int unsigned cycles = 0;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 50);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no answer to the access of offset 0x%03h", addr));
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // One write, with the pulse and register effect that it must have
  task automatic write_once(input int unsigned kind);
    logic [31:0]  rdata;
    logic         slverr;
    logic [11:0]  addr;
    logic [31:0]  wdata;
    int unsigned  invalidate_before;
    int unsigned  window_before;
    invalidate_before = invalidate_pulses;
    window_before     = window_pulses;
    case (kind % 4)
      0: begin addr = OFFSET_CTRL;       wdata = 32'h0000_0003; end
      1: begin addr = OFFSET_WINDOW;     wdata = 32'hF800_0000; end
      2: begin addr = OFFSET_LOCK;       wdata = 32'h0000_000A; end
      default: begin addr = OFFSET_DESC3_CTRL; wdata = 32'h8002_0105; end
    endcase
    apb_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("write of offset 0x%03h answered with an error", addr));
    end
    repeat (4) @(posedge clk);
    case (kind % 4)
      0: begin
        if (invalidate_pulses - invalidate_before != 1) begin
          fail($sformatf("CTRL write gave %0d INVALIDATE pulses, not 1", invalidate_pulses - invalidate_before));
        end
        if (cfg_enable !== 1'b1) fail("CTRL write left ENABLE at 0");
      end
      1: begin
        if (window_pulses - window_before != 1) begin
          fail($sformatf("WINDOW write gave %0d window pulses, not 1", window_pulses - window_before));
        end
        if (cfg_window !== 5'h1F) fail("WINDOW write did not set BASE");
      end
      2: begin
        if (cfg_lock !== 4'hA) fail("LOCK write did not set MASK");
      end
      default: begin
        if (desc_count[3] !== 9'd256 || desc_way[3] !== 2'd2 || desc_enable[3] !== 1'b1) begin
          fail("DESC3_CTRL write did not set LINES, WAY and ENABLE");
        end
      end
    endcase
  endtask

  // Time of the first rising edge of a clock at least 'after' ns from now
  function automatic realtime next_edge(realtime half, realtime lag, realtime after);
    realtime period = 2.0 * half;
    realtime first  = lag + half;
    realtime at     = $realtime + after;
    int      count  = int'((at - first) / period) + 1;
    return first + count * period;
  endfunction

  // ---------------------------------------------------------------------------
  // Parts A and B
  // ---------------------------------------------------------------------------

  task automatic part_a(input realtime offset, input realtime low, input string part,
                        input int kind);
    realtime          edge_at;
    logic [511:0]     saved;
    int unsigned      invalidate_before;
    int unsigned      window_before;
    int unsigned      walk_before;
    int unsigned      answers_before;
    int unsigned      failures_before = failures;

    write_once(kind);
    repeat (8) @(posedge pclk);
    saved             = register_outputs();
    invalidate_before = invalidate_pulses;
    window_before     = window_pulses;
    walk_before       = walk_pulses;
    answers_before    = answers;

    edge_at = next_edge(CLK_HALF, 0.0, 20.0);
    #(edge_at - offset - $realtime);
    prst_n = 1'b0;
    #(low);
    prst_n = 1'b1;
    repeat (6) @(posedge pclk);

    if (register_outputs() !== saved) fail("a register changed through prst_n");
    if (invalidate_pulses != invalidate_before) fail("INVALIDATE pulsed again through prst_n");
    if (window_pulses != window_before) fail("a WINDOW write was performed again through prst_n");
    if (walk_pulses != walk_before) fail("the walker was started through prst_n");
    if (answers != answers_before) fail("the bridge answered with no access");

    // The bridge works after the reset: the next step's write checks its
    // answer and effect. A read here would make the number of transfers
    // before the next reset even.

    $display("RESET SKEW part %s write %0d, offset %0.2f ns before a clk edge, %0.1f ns low: %s",
             part, kind, offset, low,
             failures == failures_before ? "pass" : "FAIL");
  endtask

  task automatic part_b(input int step, input int kind);
    realtime          offset = OFFSET_FIRST + step * OFFSET_STEP;
    realtime          edge_at;
    int unsigned      invalidate_before;
    int unsigned      window_before;
    int unsigned      answers_before;
    int unsigned      failures_before = failures;

    write_once(kind);
    repeat (8) @(posedge pclk);
    answers_before = answers;

    edge_at = next_edge(PCLK_HALF, PCLK_LAG, 50.0);
    #(edge_at - offset - $realtime);
    rst_n = 1'b0;
    #(RESET_LOW);
    if (answers != answers_before) fail("the bridge answered with no access during rst_n");
    if (cfg_enable !== 1'b1 || cfg_window !== '0 || cfg_lock !== '0 || desc_enable !== '0) begin
      fail("the clk registers did not take their reset values");
    end
    invalidate_before = invalidate_pulses;
    window_before     = window_pulses;
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    if (answers != answers_before) fail("the bridge answered with no access after rst_n");
    if (invalidate_pulses != invalidate_before || window_pulses != window_before) begin
      fail("a write was performed again through rst_n");
    end

    $display("RESET SKEW part B write %0d, offset %0.2f ns before a pclk edge: %s", kind, offset,
             failures == failures_before ? "pass" : "FAIL");
  endtask

  initial begin : run
    logic [31:0] rdata;
    logic        slverr;
    $display("RESET SKEW delays: clk side %0.2f ns, held command %0.2f ns, pclk side %0.2f ns, request %0.2f ns",
             icache_reset_skew_pkg::clk_side_skew, icache_reset_skew_pkg::command_skew(),
             icache_reset_skew_pkg::pclk_side_skew, icache_reset_skew_pkg::request_skew());
    #(50.0);
    rst_n  = 1'b1;
    prst_n = 1'b1;
    repeat (6) @(posedge pclk);

    for (int step = 0; step < OFFSET_STEPS; step++) begin
      for (int kind = 0; kind < 4; kind++) begin
        part_a(OFFSET_FIRST + step * OFFSET_STEP, RESET_LOW, "A", kind);
      end
    end
    for (int step = 0; step < SHORT_STEPS; step++) begin
      for (int kind = 0; kind < 4; kind++) begin
        part_a(SHORT_FIRST + step * SHORT_STEP, SHORT_LOW, "C", kind);
      end
    end
    apb_access(1'b0, OFFSET_LOCK, 32'h0, rdata, slverr);
    if (slverr !== 1'b0 || rdata[3:0] !== cfg_lock) fail("LOCK read after the prst_n steps does not match");
    for (int step = 0; step < OFFSET_STEPS; step++) begin
      for (int kind = 0; kind < 4; kind++) begin
        part_b(step, kind);
      end
    end

    if (failures == 0) begin
      $display("RESET SKEW PASS: %0d offsets of prst_n, %0d of rst_n and %0d of a short prst_n, four writes each",
               OFFSET_STEPS, OFFSET_STEPS, SHORT_STEPS);
    end else begin
      $display("RESET SKEW FAIL: %0d failures in %0d offsets of prst_n, %0d of rst_n and %0d of a short prst_n, four writes each",
               failures, OFFSET_STEPS, OFFSET_STEPS, SHORT_STEPS);
      $error("reset skew bench failed");
    end
    $finish;
  end

  // A bound on the run
  initial begin
    #(2_000_000.0);
    $display("RESET SKEW FAIL: time-out");
    $error("reset skew bench timed out");
    $finish;
  end

endmodule
