// -----------------------------------------------------------------------------
// icache_reset_skew_tb.sv : one domain's reset alone against skewed register delays
// -----------------------------------------------------------------------------
// The bench drives csr alone. Its handshake registers are compiled from bench
// models of tmr_reg, sync_tmr and rst_sync, made from the RTL by
// scripts/reset_skew_models.py, in which each instance sees its reset pin
// after the delay that skew_of gives for its name, each bit of a tmr_reg's d
// input after the delay that data_skew_of gives for its name and bit, and
// each copy of a sync_tmr's asynchronous input after the delay that
// input_skew_of gives for its name and copy (Instruction cache
// specification, section Resets: nothing bounds the skew of a reset tree's
// assertion). The models look the delays up at each change, so each part
// sets its own. Parts A to C use the run's delays: the clk side's
// acknowledge and response registers 0.15 ns after its request
// synchronizer, the held command 0.3 ns after, and on the pclk side the
// acknowledge synchronizer 0.15 ns after the request register. Parts D to I
// start from zero delay everywhere. +parts=LETTERS chooses the parts.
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
// Part C: a prst_n pulse of 1 ns that ends before the next clk edge, with
// the reset of the bridge's request register, where it has one, delayed by
// +request_skew. No register may change, as in part A.
//
// Part D: three writes (LOCK, CTRL, LOCK = 0x5) and an idle bus, then a pulse
// of rst_n alone, 1 to 16 ns long at twelve phases across the pclk period,
// and 100 ns and 400 ns long at the same phases with pclk at 5 MHz and
// 2 MHz. Every register must hold its reset value, no command may pulse,
// the bridge must not answer, and LOCK must then read 0.
//
// Part E: the bridge's copy of rst_n asserts 0.3 ns after the clk side's.
// rst_n falls at offsets around the pclk edge that registers the answer to a
// read, measured first by the same read undisturbed. A read of CTRL must
// return ENABLE without error or 0 with an error, and a read of an unmapped
// offset must return an error.
//
// Part F: the bits of LOCK's next state arrive 0, 0.1, 0.2 and 0.3 ns late.
// prst_n falls at offsets around the clk edge that performs a write of
// LOCK = 0xF, measured first by the same write undisturbed, and the master,
// reset with the bridge, abandons the access. LOCK must end at 0x0 or 0xF,
// no other register may change and the bridge must not answer.
//
// Part G: the bridge's error flag, bit 0 of u_answer, takes its next state
// 0.2 ns after the bridge's other state bits. In the handshakes of releases
// 2.0 to 2.2 the flag is bit 0 of the three-bit u_state, which gets the same
// delay. rst_n falls at offsets around the pclk edge that takes a write of
// LOCK. The write must complete with an error and no effect, and the next
// write must be performed once.
//
// Part H: the APB master is reset with the bridge, and its psel and penable
// fall 0.3 to 3 ns after prst_n, in some cases after its paddr has moved to
// CTRL or DESC3_CTRL 0.15 ns after prst_n. The link flag reaches the clk
// side's synchronizer 0.5 to 3 ns later than the request toggle, and a clk
// edge follows each pclk edge by 0.2 to 6.7 ns. prst_n falls 0.05 to 2 ns
// before the pclk edge that registers the answer to a write of CTRL = 0x3 or
// LOCK = 0x6, before the edge after it, or before the edge that ends its
// setup phase, each measured first by the same write undisturbed. A write
// cut at its answer must be performed once, and one cut in its setup phase
// not at all. No other register may change and no other command may pulse
// (Instruction cache interface, sections 5.1 and 5.2).
//
// Part I: with the bus idle, rst_n alone is low for 100 ns and rises at the
// twelve phases of part D. A write of LOCK = 0x5 then begins its access
// phase at the first, second or third pclk edge after the rise. Each must
// be refused with no wait state and pslverr, every register must keep its
// reset value and no command may pulse. The same write begun at the sixth
// edge must be performed, so the bench is seen to send the write
// (Instruction cache interface, sections 5.1 and 5.2).
//
// Every failure prints a line that starts with 'RESET SKEW FAIL at'. Each
// part ends with 'RESET SKEW PART x PASS' or 'RESET SKEW PART x FAIL', and
// the run with 'RESET SKEW PASS' or 'RESET SKEW FAIL' and the counts; a
// failed run ends with $error.
`timescale 1ns / 1ps

package icache_reset_skew_pkg;

  // Reset delays in ns, set by the bench for each part
  realtime clk_side_skew      = 0.15;
  realtime pclk_side_skew     = 0.15;
  realtime command_skew       = 0.30;
  realtime request_skew       = 0.0;
  realtime clk_side_sync_skew = 0.0;

  // Delays of d in ns, for LOCK's four bits and the bridge's error flag
  realtime lock_data_skew [4] = '{0.0, 0.0, 0.0, 0.0};
  realtime slverr_data_skew   = 0.0;

  // Delay of the link flag's copies into the clk side in ns
  realtime link_input_skew    = 0.0;

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Reset delay of one instance, by its name
  function automatic realtime skew_of(string path);
    if (ends_with(path, "u_dut.u_acknowledge") ||
        ends_with(path, "u_dut.u_response_slverr") ||
        ends_with(path, "u_dut.u_response_rdata")) begin
      return clk_side_skew;
    end
    if (ends_with(path, "u_bridge.u_write") ||
        ends_with(path, "u_bridge.u_address") ||
        ends_with(path, "u_bridge.u_wdata")) begin
      return command_skew;
    end
    if (ends_with(path, "u_bridge.u_acknowledge_sync")) begin
      return pclk_side_skew;
    end
    if (ends_with(path, "u_bridge.u_request")) begin
      return request_skew;
    end
    if (ends_with(path, "u_bridge.u_clk_side_sync")) begin
      return clk_side_sync_skew;
    end
    return 0.0;
  endfunction

  // Delay of one bit of a tmr_reg's d, by instance name, bit and width
  function automatic realtime data_skew_of(string path, int bit_index, int width);
    if (ends_with(path, "u_dut.u_lock") && bit_index < 4) begin
      return lock_data_skew[bit_index];
    end
    if (ends_with(path, "u_bridge.u_answer") && bit_index == 0) begin
      return slverr_data_skew;
    end
    // Error flag of releases 2.0 to 2.2
    if (ends_with(path, "u_bridge.u_state") && width == 3 && bit_index == 0) begin
      return slverr_data_skew;
    end
    return 0.0;
  endfunction

  // Delay of one copy of a sync_tmr's asynchronous input, by instance name
  // and copy
  function automatic realtime input_skew_of(string path, int copy_index);
    if (ends_with(path, "u_dut.u_link_sync")) begin
      return link_input_skew;
    end
    return 0.0;
  endfunction

  function automatic void clear_skews();
    clk_side_skew      = 0.0;
    pclk_side_skew     = 0.0;
    command_skew       = 0.0;
    request_skew       = 0.0;
    clk_side_sync_skew = 0.0;
    lock_data_skew     = '{0.0, 0.0, 0.0, 0.0};
    slverr_data_skew   = 0.0;
    link_input_skew    = 0.0;
  endfunction

endpackage

module icache_reset_skew_tb;

  import icache_pkg::*;

  localparam realtime CLK_HALF = 4.0;
  localparam realtime PCLK_LAG = 1.3;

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

  // Part D: phases after a pclk edge and pulse widths, in ns
  localparam int      PHASES       = 12;
  localparam realtime PHASE_FIRST  = 1.0;
  localparam int      WIDTHS       = 16;

  // Parts F and G: offsets before the edge, in ns
  localparam int      LOCK_STEPS   = 46;
  localparam int      TAKE_STEPS   = 36;
  localparam realtime TAKE_FIRST   = -0.05;

  // Register offsets (Instruction cache interface, register map)
  localparam logic [11:0] OFFSET_CTRL       = 12'h000;
  localparam logic [11:0] OFFSET_WINDOW     = 12'h008;
  localparam logic [11:0] OFFSET_LOCK       = 12'h00C;
  localparam logic [11:0] OFFSET_DESC3_ADDR = 12'h038;
  localparam logic [11:0] OFFSET_DESC3_CTRL = 12'h03C;
  localparam logic [11:0] OFFSET_UNMAPPED   = 12'h010;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the design
  // ---------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic prst_n    = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_rst_n;

  // Part D changes the pclk period, part H its phase
  realtime pclk_half  = 20.0;
  realtime pclk_shift = 0.0;

  always #(CLK_HALF) clk = !clk;

  // pclk_shift lengthens the next half period once
  initial begin
    realtime shift;
    #(PCLK_LAG);
    forever begin
      shift      = pclk_shift;
      pclk_shift = 0.0;
      #(pclk_half + shift);
      pclk = !pclk;
    end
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
  int unsigned transfers = 0;
  int unsigned lock_changes = 0;
  logic [NUM_WAYS-1:0] lock_seen;

  always @(posedge clk) begin
    if (cmd_invalidate_all === 1'b1) invalidate_pulses++;
    if (cmd_window_write === 1'b1) window_pulses++;
    if (cmd_walker_start === 1'b1) walk_pulses++;
  end

  always @(posedge pclk) begin
    if (apb_pready === 1'b1) answers++;
  end

  // The master counts its answered transfers since a reset last rose
  always @(posedge rst_n or posedge prst_n) begin
    transfers = 0;
  end

  // LOCK sampled between clk edges
  always @(negedge clk) begin
    if (cfg_lock !== lock_seen) lock_changes++;
    lock_seen = cfg_lock;
  end

  task automatic fail(string what);
    failures++;
    $display("RESET SKEW FAIL at %0.3f ns: %s", $realtime, what);
  endtask

  // Every clk register output, packed for comparison
  function automatic logic [511:0] register_outputs();
    return {cfg_enable, cfg_window, cfg_lock, desc_line, desc_count, desc_way, desc_enable};
  endfunction

  function automatic logic [511:0] outputs_except_lock();
    return {cfg_enable, cfg_window, desc_line, desc_count, desc_way, desc_enable};
  endfunction

  function automatic bit reset_values();
    return cfg_enable === 1'b1 && cfg_window === '0 && cfg_lock === '0 && desc_line === '0 &&
           desc_count === '0 && desc_way === '0 && desc_enable === '0;
  endfunction

  // Command pulses seen so far, and the check that none came since
  typedef struct {
    int unsigned invalidate;
    int unsigned window;
    int unsigned walk;
  } pulse_counts_t;

  function automatic pulse_counts_t pulse_counts();
    pulse_counts_t counts;
    counts.invalidate = invalidate_pulses;
    counts.window     = window_pulses;
    counts.walk       = walk_pulses;
    return counts;
  endfunction

  task automatic check_no_pulses(input pulse_counts_t counted, input string how);
    if (invalidate_pulses != counted.invalidate) fail({"INVALIDATE pulsed ", how});
    if (window_pulses != counted.window) fail({"a WINDOW write was performed ", how});
    if (walk_pulses != counted.walk) fail({"the walker was started ", how});
  endtask

  // ---------------------------------------------------------------------------
  // Verdicts
  // ---------------------------------------------------------------------------

  string       part_name;
  int unsigned part_cases;
  int unsigned part_failed_cases;
  int unsigned part_failures_before;
  int unsigned total_cases = 0;

  task automatic part_begin(string name);
    part_name            = name;
    part_cases           = 0;
    part_failed_cases    = 0;
    part_failures_before = failures;
  endtask

  task automatic case_end(string what, int unsigned failures_before);
    part_cases++;
    if (failures != failures_before) part_failed_cases++;
    $display("RESET SKEW part %s %s: %s", part_name, what,
             failures == failures_before ? "pass" : "FAIL");
  endtask

  task automatic part_end();
    total_cases += part_cases;
    if (failures == part_failures_before) begin
      $display("RESET SKEW PART %s PASS: %0d cases", part_name, part_cases);
    end else begin
      $display("RESET SKEW PART %s FAIL: %0d of %0d cases failed, %0d failures", part_name,
               part_failed_cases, part_cases, failures - part_failures_before);
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB3 master
  // ---------------------------------------------------------------------------

  // Set in part H
  bit master_reset_late = 1'b0;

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
    transfers++;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // The same access, for parts D to H. answer_edge counts the pclk edges
  // after the one that starts the setup phase, up to the edge at which
  // apb_pready rose. The master is reset with the bridge, so a fall of
  // prst_n abandons the access at once. In part H the outputs are then left
  // to the master's reset, which drops them later.
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr,
                              output int answer_edge, output bit abandoned);
    int cycles = 1;
    rdata       = '0;
    slverr      = 1'b0;
    answer_edge = 0;
    abandoned   = 1'b0;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= wdata;
    @(posedge pclk or negedge prst_n);
    if (prst_n === 1'b1) begin
      apb_penable <= 1'b1;
      do begin
        @(posedge pclk or negedge prst_n);
        cycles++;
      end while (prst_n === 1'b1 && apb_pready !== 1'b1 && cycles < 50);
    end
    if (prst_n === 1'b1 || !master_reset_late) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'b0;
    end
    if (prst_n !== 1'b1) begin
      abandoned = 1'b1;
      return;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no answer to the access of offset 0x%03h", addr));
      return;
    end
    rdata       = apb_prdata;
    slverr      = apb_pslverr;
    answer_edge = cycles - 1;
    transfers++;
  endtask

  task automatic normal_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    int          answer_edge;
    bit          abandoned;
    apb_transfer(1'b1, addr, wdata, rdata, slverr, answer_edge, abandoned);
    if (abandoned || slverr !== 1'b0) begin
      fail($sformatf("write of 0x%08h to offset 0x%03h not completed without error", wdata, addr));
    end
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
  // Parts A to C
  // ---------------------------------------------------------------------------

  task automatic part_a(input realtime offset, input realtime low, input int kind);
    realtime          edge_at;
    logic [511:0]     saved;
    pulse_counts_t    pulses_before;
    int unsigned      answers_before;
    int unsigned      failures_before = failures;

    write_once(kind);
    repeat (8) @(posedge pclk);
    saved             = register_outputs();
    pulses_before     = pulse_counts();
    answers_before    = answers;

    edge_at = next_edge(CLK_HALF, 0.0, 20.0);
    #(edge_at - offset - $realtime);
    prst_n = 1'b0;
    #(low);
    prst_n = 1'b1;
    repeat (6) @(posedge pclk);

    if (register_outputs() !== saved) fail("a register changed through prst_n");
    check_no_pulses(pulses_before, "again through prst_n");
    if (answers != answers_before) fail("the bridge answered with no access");

    // The bridge works after the reset: the next step's write checks its
    // answer and effect. A read here would make the number of transfers
    // before the next reset even.

    case_end($sformatf("write %0d, offset %0.2f ns before a clk edge, %0.1f ns low", kind, offset, low),
             failures_before);
  endtask

  task automatic part_b(input int step, input int kind);
    realtime          offset = OFFSET_FIRST + step * OFFSET_STEP;
    pulse_counts_t    pulses_before;
    int unsigned      answers_before;
    int unsigned      failures_before = failures;

    write_once(kind);
    repeat (8) @(posedge pclk);
    answers_before = answers;

    // Fall before the second edge from here
    @(posedge pclk);
    #(2.0 * pclk_half - offset);
    rst_n = 1'b0;
    #(RESET_LOW);
    if (answers != answers_before) fail("the bridge answered with no access during rst_n");
    if (cfg_enable !== 1'b1 || cfg_window !== '0 || cfg_lock !== '0 || desc_enable !== '0) begin
      fail("the clk registers did not take their reset values");
    end
    pulses_before = pulse_counts();
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    if (answers != answers_before) fail("the bridge answered with no access after rst_n");
    check_no_pulses(pulses_before, "again through rst_n");

    case_end($sformatf("write %0d, offset %0.2f ns before a pclk edge", kind, offset), failures_before);
  endtask

  task automatic lock_read_check();
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b0, OFFSET_LOCK, 32'h0, rdata, slverr);
    if (slverr !== 1'b0 || rdata[3:0] !== cfg_lock) fail("LOCK read after the prst_n steps does not match");
  endtask

  // ---------------------------------------------------------------------------
  // Part D: rst_n pulse with the bus idle
  // ---------------------------------------------------------------------------

  task automatic part_d(input realtime phase, input realtime width);
    logic [31:0]      rdata;
    logic             slverr;
    int               answer_edge;
    bit               abandoned;
    pulse_counts_t    pulses_before;
    int unsigned      answers_before;
    int unsigned      failures_before = failures;

    // A reset returns both toggles to zero. An even number of transfers
    // since then and three writes leave both at 1, with LOCK = 0x5 held.
    if (transfers % 2 != 0) begin
      apb_transfer(1'b0, OFFSET_LOCK, 32'h0, rdata, slverr, answer_edge, abandoned);
    end
    normal_write(OFFSET_LOCK, 32'h0000_000A);
    normal_write(OFFSET_CTRL, 32'h0000_0003);
    normal_write(OFFSET_LOCK, 32'h0000_0005);
    repeat (4) @(posedge pclk);
    if (cfg_lock !== 4'h5) fail("LOCK = 0x5 was not performed before the pulse");
    answers_before = answers;

    // Pulse
    @(posedge pclk);
    #(phase);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    pulses_before = pulse_counts();
    repeat (8) @(posedge pclk);

    if (!reset_values()) begin
      fail($sformatf("registers not at reset values after rst_n: ENABLE %b, BASE 0x%02h, LOCK 0x%h, descriptor enables 0x%02h",
                     cfg_enable, cfg_window, cfg_lock, desc_enable));
    end
    check_no_pulses(pulses_before, "after rst_n rose");
    if (answers != answers_before) fail("the bridge answered with the bus idle");

    apb_transfer(1'b0, OFFSET_LOCK, 32'h0, rdata, slverr, answer_edge, abandoned);
    if (answer_edge > 0 && (slverr !== 1'b0 || rdata !== 32'h0)) begin
      fail($sformatf("LOCK read 0x%08h with pslverr %b after rst_n, not 0 without error", rdata, slverr));
    end

    case_end($sformatf("pclk %0.0f MHz, rst_n low %0.1f ns from %0.2f ns after a pclk edge",
                       500.0 / pclk_half, width, phase), failures_before);
  endtask

  task automatic set_pclk(input realtime half);
    @(posedge pclk);
    pclk_half = half;
    repeat (4) @(posedge pclk);
  endtask

  task automatic run_part_d();
    part_begin("D");
    icache_reset_skew_pkg::clear_skews();
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int width = 1; width <= WIDTHS; width++) begin
        part_d(PHASE_FIRST + phase * 2.0 * pclk_half / PHASES, width);
      end
    end
    set_pclk(100.0);
    for (int phase = 0; phase < PHASES; phase++) begin
      part_d(PHASE_FIRST + phase * 2.0 * pclk_half / PHASES, 100.0);
    end
    set_pclk(250.0);
    for (int phase = 0; phase < PHASES; phase++) begin
      part_d(PHASE_FIRST + phase * 2.0 * pclk_half / PHASES, 400.0);
    end
    set_pclk(20.0);
    part_end();
  endtask

  // ---------------------------------------------------------------------------
  // Part E: rst_n at the answer edge of a read
  // ---------------------------------------------------------------------------

  task automatic part_e(input logic [11:0] addr, input realtime offset);
    logic [31:0]      rdata;
    logic             slverr;
    int               answer_edge;
    int               disturbed_edge;
    bit               abandoned;
    bit               mapped = addr == OFFSET_CTRL;
    bit               answered;
    int unsigned      failures_before = failures;

    // Undisturbed read, for its answer edge
    apb_transfer(1'b0, addr, 32'h0, rdata, slverr, answer_edge, abandoned);
    if (mapped && (slverr !== 1'b0 || rdata !== 32'h1)) begin
      fail($sformatf("undisturbed read of CTRL gave 0x%08h with pslverr %b", rdata, slverr));
    end
    if (!mapped && (slverr !== 1'b1 || rdata !== 32'h0)) begin
      fail($sformatf("undisturbed read of offset 0x%03h gave 0x%08h with pslverr %b", addr, rdata, slverr));
    end
    repeat (2) @(posedge pclk);

    // Same read, rst_n falling offset before its answer edge
    fork
      apb_transfer(1'b0, addr, 32'h0, rdata, slverr, disturbed_edge, abandoned);
      begin
        @(posedge pclk);
        repeat (answer_edge - 1) @(posedge pclk);
        #(2.0 * pclk_half - offset);
        rst_n = 1'b0;
        #(RESET_LOW);
        rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge pclk);

    // A missing answer is reported by apb_transfer
    answered = disturbed_edge > 0;
    if (answered && mapped && !((slverr === 1'b1 && rdata === 32'h0) || (slverr === 1'b0 && rdata === 32'h1))) begin
      fail($sformatf("read of CTRL across rst_n answered 0x%08h with pslverr %b", rdata, slverr));
    end
    if (answered && !mapped && (slverr !== 1'b1 || rdata !== 32'h0)) begin
      fail($sformatf("read of offset 0x%03h across rst_n answered 0x%08h with pslverr %b", addr, rdata, slverr));
    end

    case_end($sformatf("read of 0x%03h, offset %0.2f ns before its answer edge %0d", addr, offset, answer_edge),
             failures_before);
  endtask

  task automatic run_part_e();
    part_begin("E");
    icache_reset_skew_pkg::clear_skews();
    icache_reset_skew_pkg::clk_side_sync_skew = 0.3;
    for (int step = 0; step < OFFSET_STEPS; step++) begin
      part_e(OFFSET_CTRL, OFFSET_FIRST + step * OFFSET_STEP);
    end
    for (int step = 0; step < OFFSET_STEPS; step++) begin
      part_e(OFFSET_UNMAPPED, OFFSET_FIRST + step * OFFSET_STEP);
    end
    part_end();
  endtask

  // ---------------------------------------------------------------------------
  // Part F: prst_n at the edge that performs a write
  // ---------------------------------------------------------------------------

  task automatic part_f(input realtime offset);
    logic [31:0]      rdata;
    logic             slverr;
    int               answer_edge;
    bit               abandoned;
    int               change_edge;
    logic [511:0]     saved;
    pulse_counts_t    pulses_before;
    int unsigned      answers_before;
    int unsigned      failures_before = failures;

    // Undisturbed write, counting clk edges from the setup edge to the one
    // that loads LOCK
    fork
      normal_write(OFFSET_LOCK, 32'h0000_000F);
      begin
        @(posedge pclk);
        change_edge = 0;
        do begin
          @(posedge clk);
          change_edge++;
          @(negedge clk);
        end while (cfg_lock !== 4'hF && change_edge < 100);
      end
    join
    if (cfg_lock !== 4'hF) fail("undisturbed write of LOCK = 0xF not performed");
    normal_write(OFFSET_LOCK, 32'h0000_0000);
    repeat (2) @(posedge pclk);
    saved             = outputs_except_lock();
    pulses_before     = pulse_counts();

    // Same write, prst_n falling offset before that edge
    fork
      apb_transfer(1'b1, OFFSET_LOCK, 32'h0000_000F, rdata, slverr, answer_edge, abandoned);
      begin
        @(posedge pclk);
        repeat (change_edge - 1) @(posedge clk);
        #(2.0 * CLK_HALF - offset);
        prst_n = 1'b0;
        answers_before = answers;
        #(RESET_LOW);
        prst_n = 1'b1;
      end
    join
    repeat (10) @(posedge pclk);

    if (cfg_lock !== 4'h0 && cfg_lock !== 4'hF) fail($sformatf("LOCK ended at 0x%h, not 0x0 or 0xF", cfg_lock));
    if (outputs_except_lock() !== saved) fail("a register other than LOCK changed through prst_n");
    check_no_pulses(pulses_before, "through prst_n");
    if (answers != answers_before) fail("the bridge answered after prst_n fell");

    normal_write(OFFSET_LOCK, 32'h0000_0000);
    repeat (4) @(posedge pclk);
    if (cfg_lock !== 4'h0) fail("LOCK = 0 after prst_n not performed");

    case_end($sformatf("write of LOCK, offset %0.2f ns before clk edge %0d", offset, change_edge),
             failures_before);
  endtask

  task automatic run_part_f();
    part_begin("F");
    icache_reset_skew_pkg::clear_skews();
    icache_reset_skew_pkg::lock_data_skew = '{0.0, 0.1, 0.2, 0.3};
    normal_write(OFFSET_LOCK, 32'h0000_0000);
    for (int step = 0; step < LOCK_STEPS; step++) begin
      part_f(OFFSET_FIRST + step * OFFSET_STEP);
    end
    part_end();
  endtask

  // ---------------------------------------------------------------------------
  // Part G: rst_n at the edge that takes a write
  // ---------------------------------------------------------------------------

  task automatic part_g(input realtime offset);
    logic [31:0]      rdata;
    logic             slverr;
    int               answer_edge;
    bit               abandoned;
    pulse_counts_t    pulses_before;
    int unsigned      changes_before;
    int unsigned      failures_before = failures;

    pulses_before = pulse_counts();

    // Write, rst_n falling offset before the first edge with psel high
    fork
      apb_transfer(1'b1, OFFSET_LOCK, 32'h0000_0005, rdata, slverr, answer_edge, abandoned);
      begin
        @(posedge pclk);
        #(2.0 * pclk_half - offset);
        rst_n = 1'b0;
        #(RESET_LOW);
        rst_n = 1'b1;
      end
    join
    if (answer_edge > 0 && (slverr !== 1'b1 || rdata !== 32'h0)) begin
      fail($sformatf("write of LOCK during rst_n answered 0x%08h with pslverr %b", rdata, slverr));
    end
    repeat (8) @(posedge pclk);
    if (cfg_lock !== 4'h0) fail($sformatf("LOCK is 0x%h after rst_n, not 0", cfg_lock));
    check_no_pulses(pulses_before, "through rst_n");

    // The next write is performed once
    changes_before = lock_changes;
    normal_write(OFFSET_LOCK, 32'h0000_0005);
    repeat (4) @(posedge pclk);
    if (cfg_lock !== 4'h5) fail("LOCK = 0x5 after rst_n not performed");
    normal_write(OFFSET_LOCK, 32'h0000_0000);
    repeat (8) @(posedge pclk);
    if (cfg_lock !== 4'h0 || lock_changes - changes_before != 2) begin
      fail($sformatf("LOCK changed %0d times in two writes after rst_n and ended at 0x%h",
                     lock_changes - changes_before, cfg_lock));
    end

    case_end($sformatf("write of LOCK, offset %0.2f ns before the edge that takes it", offset), failures_before);
  endtask

  task automatic run_part_g();
    part_begin("G");
    icache_reset_skew_pkg::clear_skews();
    icache_reset_skew_pkg::slverr_data_skew = 0.2;
    for (int step = 0; step < TAKE_STEPS; step++) begin
      part_g(TAKE_FIRST + step * OFFSET_STEP);
    end
    part_end();
  endtask

  // ---------------------------------------------------------------------------
  // Part H: prst_n with the master reset late
  // ---------------------------------------------------------------------------

  // Delays in ns: clk edge after each pclk edge, link behind the request
  // toggle, master's psel and penable behind prst_n, and prst_n's fall
  // before the chosen pclk edge
  realtime clock_leads [4]   = '{0.2, 1.0, 2.5, 6.7};
  realtime link_delays [3]   = '{0.5, 1.0, 3.0};
  realtime master_delays [4] = '{0.3, 0.5, 1.0, 3.0};
  realtime reset_offsets [6] = '{0.05, 0.1, 0.3, 0.5, 1.0, 2.0};

  // The master's paddr moves 0.15 ns after prst_n, off every offset, so that
  // it never moves at the pclk edge itself
  localparam realtime ADDRESS_DELAY = 0.15;

  // Moves pclk so that a clk edge comes lead ns after each pclk edge
  task automatic set_pclk_phase(input realtime lead);
    realtime pclk_at;
    @(posedge pclk);
    pclk_at = $realtime;
    @(posedge clk);
    pclk_shift = $realtime - pclk_at - lead;
    if (pclk_shift < 0.0) pclk_shift += 2.0 * CLK_HALF;
    repeat (4) @(posedge pclk);
    pclk_at = $realtime;
    @(posedge clk);
    if ($realtime - pclk_at < lead - 0.001 || $realtime - pclk_at > lead + 0.001) begin
      fail($sformatf("clk edge %0.3f ns after a pclk edge, not %0.3f ns", $realtime - pclk_at, lead));
    end
  endtask

  // The master's reset: paddr may move first, then psel and penable fall
  task automatic master_reset(input realtime bus_delay, input bit address_moves, input logic [11:0] address_after);
    if (address_moves) begin
      #(ADDRESS_DELAY);
      apb_paddr = address_after;
      #(bus_delay - ADDRESS_DELAY);
    end else begin
      #(bus_delay);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  function automatic string register_text();
    return $sformatf("ENABLE %b, BASE 0x%02h, LOCK 0x%h, DESC3 %0d lines in way %0d enable %b",
                     cfg_enable, cfg_window, cfg_lock, desc_count[3], desc_way[3], desc_enable[3]);
  endfunction

  // Registers before each write of a case
  task automatic set_start(input logic [31:0] ctrl, input bit clear_descriptor);
    normal_write(OFFSET_CTRL, ctrl);
    normal_write(OFFSET_LOCK, 32'h0000_0000);
    if (clear_descriptor) normal_write(OFFSET_DESC3_CTRL, 32'h0000_0000);
    repeat (4) @(posedge pclk);
  endtask

  task automatic check_pulses(input pulse_counts_t counted, input pulse_counts_t expected, input string how);
    if (invalidate_pulses - counted.invalidate != expected.invalidate) begin
      fail($sformatf("%0d INVALIDATE pulses %s, not %0d", invalidate_pulses - counted.invalidate, how,
                     expected.invalidate));
    end
    if (walk_pulses - counted.walk != expected.walk) begin
      fail($sformatf("%0d walker starts %s, not %0d", walk_pulses - counted.walk, how, expected.walk));
    end
    if (window_pulses - counted.window != expected.window) begin
      fail($sformatf("%0d WINDOW write pulses %s, not %0d", window_pulses - counted.window, how,
                     expected.window));
    end
  endtask

  // Write kind 0 writes CTRL = 0x3, and kinds 1 and 2 write LOCK = 0x6 with
  // paddr moving to CTRL or DESC3_CTRL as the master's reset begins. Cuts 0,
  // 1 and 2 drop prst_n before the answer edge, the edge after it and the
  // edge that ends the setup phase.
  task automatic part_h(input int write_kind, input int cut, input realtime offset, input realtime bus_delay,
                        input string setting);
    logic [11:0]      addr = write_kind == 0 ? OFFSET_CTRL : OFFSET_LOCK;
    logic [31:0]      wdata = write_kind == 0 ? 32'h0000_0003 : 32'h0000_0006;
    logic [31:0]      ctrl = write_kind == 0 ? 32'h0000_0000 : 32'h0000_0001;
    logic [11:0]      address_after = write_kind == 1 ? OFFSET_CTRL : OFFSET_DESC3_CTRL;
    bit               address_moves = write_kind != 0;
    string            write_name;
    string            edge_name;
    logic [31:0]      rdata;
    logic             slverr;
    int               answer_edge;
    int               disturbed_edge;
    int               cut_edge;
    bit               abandoned;
    logic [511:0]     before_write;
    logic [511:0]     after_write;
    string            before_text;
    string            after_text;
    pulse_counts_t    pulses_before;
    pulse_counts_t    pulses_written;
    pulse_counts_t    pulses_expected;
    int unsigned      answers_before;
    int unsigned      failures_before = failures;

    write_name = write_kind == 0 ? "CTRL = 0x3" :
                 $sformatf("LOCK = 0x6 with paddr moving to 0x%03h", address_after);

    // Undisturbed write, for its edges and its effect
    set_start(ctrl, write_kind == 2);
    before_write  = register_outputs();
    before_text   = register_text();
    pulses_before = pulse_counts();
    apb_transfer(1'b1, addr, wdata, rdata, slverr, answer_edge, abandoned);
    repeat (4) @(posedge pclk);
    after_write = register_outputs();
    after_text  = register_text();
    pulses_written.invalidate = invalidate_pulses - pulses_before.invalidate;
    pulses_written.walk       = walk_pulses - pulses_before.walk;
    pulses_written.window     = window_pulses - pulses_before.window;
    if (answer_edge == 0 || slverr !== 1'b0 ||
        (write_kind == 0 && (cfg_enable !== 1'b1 || pulses_written.invalidate != 1)) ||
        (write_kind != 0 && cfg_lock !== 4'h6) ||
        pulses_written.walk != 0 || pulses_written.window != 0) begin
      fail($sformatf("undisturbed write of %s gave %s with %0d INVALIDATE pulses", write_name, after_text,
                     pulses_written.invalidate));
    end

    case (cut)
      0: begin
        cut_edge  = answer_edge;
        edge_name = $sformatf("its answer edge %0d", answer_edge);
      end
      1: begin
        cut_edge  = answer_edge + 1;
        edge_name = "the edge after its answer edge";
      end
      default: begin
        cut_edge  = 1;
        edge_name = "the edge that ends its setup phase";
      end
    endcase

    // Same write, prst_n falling offset before that edge
    set_start(ctrl, write_kind == 2);
    if (register_outputs() !== before_write) fail("registers not back at their values before the write");
    pulses_before = pulse_counts();
    fork
      apb_transfer(1'b1, addr, wdata, rdata, slverr, disturbed_edge, abandoned);
      begin
        @(posedge pclk);
        repeat (cut_edge - 1) @(posedge pclk);
        #(2.0 * pclk_half - offset);
        prst_n = 1'b0;
        answers_before = answers;
        master_reset(bus_delay, address_moves, address_after);
        #(RESET_LOW - bus_delay);
        prst_n = 1'b1;
      end
    join
    repeat (10) @(posedge pclk);

    if (answers != answers_before) fail("the bridge answered after prst_n fell");
    if (cut == 2) begin
      pulses_expected = '{invalidate: 0, window: 0, walk: 0};
      if (register_outputs() !== before_write) begin
        fail($sformatf("registers read %s after a write cut in its setup phase, not %s", register_text(), before_text));
      end
    end else begin
      pulses_expected = pulses_written;
      if (register_outputs() !== after_write) begin
        fail($sformatf("registers read %s after a write cut at its answer, not %s", register_text(), after_text));
      end
    end
    check_pulses(pulses_before, pulses_expected, "for one write");

    case_end($sformatf("%s, prst_n %0.2f ns before %s, %s, master %0.1f ns late", write_name, offset, edge_name,
                       setting, bus_delay), failures_before);
  endtask

  task automatic run_part_h();
    part_begin("H");
    icache_reset_skew_pkg::clear_skews();
    master_reset_late = 1'b1;
    foreach (clock_leads[lead]) begin
      set_pclk_phase(clock_leads[lead]);
      foreach (link_delays[link]) begin
        icache_reset_skew_pkg::link_input_skew = link_delays[link];
        foreach (master_delays[delay]) begin
          for (int write_kind = 0; write_kind < 3; write_kind++) begin
            for (int cut = 0; cut < 3; cut++) begin
              foreach (reset_offsets[offset]) begin
                part_h(write_kind, cut, reset_offsets[offset], master_delays[delay],
                       $sformatf("clk %0.1f ns after pclk, link %0.1f ns late", clock_leads[lead], link_delays[link]));
              end
            end
          end
        end
      end
    end
    master_reset_late = 1'b0;
    icache_reset_skew_pkg::clear_skews();
    set_pclk_phase(2.0 * CLK_HALF - PCLK_LAG);
    part_end();
  endtask

  // ---------------------------------------------------------------------------
  // Part I: an access just after rst_n rises
  // ---------------------------------------------------------------------------

  // Access edges after the rise
  int refused_edges [3] = '{1, 2, 3};
  localparam int PERFORMED_EDGE = 6;

  // Edges since the rise, and the last setup end
  int setup_end_edge = 0;
  int edges_since_rise = 0;

  always @(posedge rst_n) begin
    edges_since_rise = 0;
  end

  always @(posedge pclk) begin
    edges_since_rise++;
    if (apb_psel === 1'b1 && apb_penable === 1'b0) setup_end_edge = edges_since_rise;
  end

  task automatic part_i(input realtime phase, input int access_edge);
    realtime          period = 2.0 * pclk_half;
    bit               performed = access_edge == PERFORMED_EDGE;
    logic [31:0]      rdata;
    logic             slverr;
    int               answer_edge;
    bit               abandoned;
    pulse_counts_t    pulses_before;
    int unsigned      answers_before;
    int unsigned      changes_before;
    int unsigned      failures_before = failures;

    repeat (2) @(posedge pclk);
    pulses_before  = pulse_counts();
    answers_before = answers;

    // rst_n rises phase ns after the third edge from here. The master
    // drives psel after the edge before access_edge.
    @(posedge pclk);
    fork
      begin
        #(3.0 * period + phase - RESET_LOW);
        rst_n = 1'b0;
        #(RESET_LOW);
        rst_n = 1'b1;
        changes_before = lock_changes;
      end
      begin
        repeat (access_edge + 1) @(posedge pclk);
        apb_transfer(1'b1, OFFSET_LOCK, 32'h0000_0005, rdata, slverr, answer_edge, abandoned);
      end
    join
    repeat (8) @(posedge pclk);

    if (setup_end_edge != access_edge) begin
      fail($sformatf("access phase began at pclk edge %0d after the rise, not %0d", setup_end_edge, access_edge));
    end
    if (answers - answers_before != 1) begin
      fail($sformatf("the bridge gave %0d answers to one write", answers - answers_before));
    end

    if (performed) begin
      if (answer_edge == 0 || slverr !== 1'b0) begin
        fail($sformatf("write of LOCK = 0x5 at edge %0d answered with pslverr %b, not performed", access_edge, slverr));
      end
      if (cfg_lock !== 4'h5 || lock_changes - changes_before != 1) begin
        fail($sformatf("LOCK is 0x%h after %0d changes, not 0x5 after one", cfg_lock, lock_changes - changes_before));
      end
    end else begin
      if (answer_edge != 1 || slverr !== 1'b1 || rdata !== 32'h0) begin
        fail($sformatf("write of LOCK = 0x5 at edge %0d answered 0x%08h with pslverr %b at edge %0d, not refused at once",
                       access_edge, rdata, slverr, answer_edge));
      end
      if (!reset_values() || lock_changes != changes_before) begin
        fail($sformatf("registers read %s after %0d changes of LOCK, not their reset values", register_text(),
                       lock_changes - changes_before));
      end
    end
    check_no_pulses(pulses_before, "through the write");

    case_end($sformatf("write of LOCK = 0x5 with its access phase at pclk edge %0d, rst_n risen %0.2f ns after an edge",
                       access_edge, phase), failures_before);
  endtask

  task automatic run_part_i();
    part_begin("I");
    icache_reset_skew_pkg::clear_skews();
    for (int phase = 0; phase < PHASES; phase++) begin
      foreach (refused_edges[index]) begin
        part_i(PHASE_FIRST + phase * 2.0 * pclk_half / PHASES, refused_edges[index]);
      end
      part_i(PHASE_FIRST + phase * 2.0 * pclk_half / PHASES, PERFORMED_EDGE);
    end
    part_end();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  function automatic bit has_part(string parts, string name);
    for (int index = 0; index < parts.len(); index++) begin
      if (parts.substr(index, index) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  realtime run_command_skew = 0.30;
  realtime run_request_skew = 0.0;

  // The run's delays for parts A to C
  task automatic set_run_skews();
    icache_reset_skew_pkg::clear_skews();
    icache_reset_skew_pkg::clk_side_skew  = 0.15;
    icache_reset_skew_pkg::pclk_side_skew = 0.15;
    icache_reset_skew_pkg::command_skew   = run_command_skew;
    icache_reset_skew_pkg::request_skew   = run_request_skew;
  endtask

  initial begin : run
    real   value;
    string parts;

    // +command_skew=NS delays the held command's reset, +request_skew=NS
    // the pclk side's request register's (within the 8 ns that the
    // constraints allow a reset's assertion)
    if ($value$plusargs("command_skew=%f", value)) run_command_skew = value;
    if ($value$plusargs("request_skew=%f", value)) run_request_skew = value;
    if (!$value$plusargs("parts=%s", parts)) parts = "ABCDEFGHI";
    set_run_skews();
    $display("RESET SKEW run of parts %s, delays of parts A to C: clk side %0.2f ns, held command %0.2f ns, pclk side %0.2f ns, request %0.2f ns",
             parts, icache_reset_skew_pkg::clk_side_skew, icache_reset_skew_pkg::command_skew,
             icache_reset_skew_pkg::pclk_side_skew, icache_reset_skew_pkg::request_skew);
    #(50.0);
    rst_n  = 1'b1;
    prst_n = 1'b1;
    repeat (6) @(posedge pclk);

    // Part D last, since it changes the pclk period
    if (has_part(parts, "A")) begin
      part_begin("A");
      set_run_skews();
      for (int step = 0; step < OFFSET_STEPS; step++) begin
        for (int kind = 0; kind < 4; kind++) begin
          part_a(OFFSET_FIRST + step * OFFSET_STEP, RESET_LOW, kind);
        end
      end
      if (!has_part(parts, "C")) lock_read_check();
      part_end();
    end
    if (has_part(parts, "C")) begin
      part_begin("C");
      set_run_skews();
      for (int step = 0; step < SHORT_STEPS; step++) begin
        for (int kind = 0; kind < 4; kind++) begin
          part_a(SHORT_FIRST + step * SHORT_STEP, SHORT_LOW, kind);
        end
      end
      lock_read_check();
      part_end();
    end
    if (has_part(parts, "B")) begin
      part_begin("B");
      set_run_skews();
      for (int step = 0; step < OFFSET_STEPS; step++) begin
        for (int kind = 0; kind < 4; kind++) begin
          part_b(step, kind);
        end
      end
      part_end();
    end
    if (has_part(parts, "E")) run_part_e();
    if (has_part(parts, "F")) run_part_f();
    if (has_part(parts, "G")) run_part_g();
    if (has_part(parts, "H")) run_part_h();
    if (has_part(parts, "I")) run_part_i();
    if (has_part(parts, "D")) run_part_d();

    if (failures == 0) begin
      $display("RESET SKEW PASS: parts %s, %0d cases", parts, total_cases);
    end else begin
      $display("RESET SKEW FAIL: %0d failures in parts %s, %0d cases", failures, parts, total_cases);
      $error("reset skew bench failed");
    end
    $finish;
  end

  // A bound on the run
  initial begin
    #(10_000_000.0);
    $display("RESET SKEW FAIL: time-out");
    $error("reset skew bench timed out");
    $finish;
  end

endmodule
