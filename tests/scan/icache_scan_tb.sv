// -----------------------------------------------------------------------------
// icache_scan_tb.sv : shift test through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

// Counts of the SRAM enable check, keyed by macro instance
package icache_scan_enable_pkg;
  int shift_edges   [string];
  int high_edges    [string];
  int unknown_edges [string];
  int high_rises    [string];
endpackage

// Bound into every SRAM macro. A_MEN must stay low while scan_en is high,
// or the macro is accessed at addresses that the shifted flops pick.
module icache_scan_enable_check (
  input logic clk,
  input logic pclk,
  input logic scan_en,
  input logic enable
);
  import icache_scan_enable_pkg::*;

  localparam int PRINT_LIMIT = 3;

  string macro;
  int    printed = 0;

  // Macro path, without this checker's instance name
  initial begin
    string path;
    int    last;

    path = $sformatf("%m");
    last = path.len();
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == ".") begin
        last = index;
      end
    end
    macro = path.substr(0, last - 1);
    shift_edges[macro] = 0;
    high_edges[macro] = 0;
    unknown_edges[macro] = 0;
    high_rises[macro] = 0;
  end

  function automatic void report(input string seen);
    printed++;
    if (printed <= PRINT_LIMIT) begin
      $display("SCAN FAIL memory enable of %s %s while scan_en is high, at %0.1f ns",
               macro, seen, $realtime);
    end
  endfunction

  // Every edge of both shift clocks, sampled before the flops move
  always @(posedge clk or negedge clk or posedge pclk or negedge pclk) begin
    if (scan_en === 1'b1) begin
      shift_edges[macro]++;
      if (enable === 1'b1) begin
        high_edges[macro]++;
        report("is 1 at a shift clock edge");
      end else if (enable !== 1'b0) begin
        unknown_edges[macro]++;
        report($sformatf("is %b at a shift clock edge", enable));
      end
    end
  end

  // Rises between edges, to 1 or X
  always @(posedge enable) begin
    if (scan_en === 1'b1) begin
      high_rises[macro]++;
      report($sformatf("rises to %b", enable));
    end
  end

endmodule

module icache_scan_tb;

  localparam int CHAIN_COUNT = 16;
  localparam int DOMAIN_COUNT = 2;

  // Shift clock of 20 MHz on both clocks; scan_out is sampled 10 ns after
  // the rising edge, and scan_in changes 10 ns after the falling edge
  localparam realtime SHIFT_PERIOD = 50.0;
  localparam realtime HALF_PERIOD  = SHIFT_PERIOD / 2;
  localparam realtime SAMPLE_LAG   = 10.0;
  localparam realtime DRIVE_LAG    = 10.0;

  // ---------------------------------------------------------------------------
  // Chain list from the plusargs
  // ---------------------------------------------------------------------------
  int    chain_length [CHAIN_COUNT];
  int    chain_domain [CHAIN_COUNT];
  string domain_name  [DOMAIN_COUNT] = '{"clk", "pclk"};

  initial begin
    string text;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "SCAN FAIL no length for chain %0d", chain);
      end
      if (chain_length[chain] < 1) begin
        $fatal(1, "SCAN FAIL chain %0d has length %0d", chain, chain_length[chain]);
      end
      if (!$value$plusargs($sformatf("domain%0d=%%s", chain), text)) begin
        $fatal(1, "SCAN FAIL no clock for chain %0d", chain);
      end
      if (text == "clk") begin
        chain_domain[chain] = 0;
      end else if (text == "pclk") begin
        chain_domain[chain] = 1;
      end else begin
        $fatal(1, "SCAN FAIL chain %0d on unknown clock %s", chain, text);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------
  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic                   scan_mode;
  logic                   scan_en;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  // Functional inputs idle, outputs open
  icache u_dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .pclk                 (pclk),
    .prst_n               (1'b1),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),

    .fetch0_req_valid     (1'b0),
    .fetch0_req_ready     (),
    .fetch0_req_addr      (32'h0000_0000),
    .fetch0_flush         (1'b0),
    .fetch0_rsp_valid     (),
    .fetch0_rsp_ready     (1'b1),
    .fetch0_rsp_data      (),
    .fetch0_rsp_predecode (),
    .fetch0_rsp_error     (),

    .fetch1_req_valid     (1'b0),
    .fetch1_req_ready     (),
    .fetch1_req_addr      (32'h0000_0000),
    .fetch1_flush         (1'b0),
    .fetch1_rsp_valid     (),
    .fetch1_rsp_ready     (1'b1),
    .fetch1_rsp_data      (),
    .fetch1_rsp_predecode (),
    .fetch1_rsp_error     (),

    .fetch2_req_valid     (1'b0),
    .fetch2_req_ready     (),
    .fetch2_req_addr      (32'h0000_0000),
    .fetch2_flush         (1'b0),
    .fetch2_rsp_valid     (),
    .fetch2_rsp_ready     (1'b1),
    .fetch2_rsp_data      (),
    .fetch2_rsp_predecode (),
    .fetch2_rsp_error     (),

    .fetch3_req_valid     (1'b0),
    .fetch3_req_ready     (),
    .fetch3_req_addr      (32'h0000_0000),
    .fetch3_flush         (1'b0),
    .fetch3_rsp_valid     (),
    .fetch3_rsp_ready     (1'b1),
    .fetch3_rsp_data      (),
    .fetch3_rsp_predecode (),
    .fetch3_rsp_error     (),

    .axi_arvalid          (),
    .axi_arready          (1'b0),
    .axi_arid             (),
    .axi_araddr           (),
    .axi_arlen            (),
    .axi_arsize           (),
    .axi_arburst          (),
    .axi_arlock           (),
    .axi_arcache          (),
    .axi_arprot           (),

    .axi_rvalid           (1'b0),
    .axi_rready           (),
    .axi_rid              (2'b00),
    .axi_rdata            (64'h0),
    .axi_rresp            (2'b00),
    .axi_rlast            (1'b0),

    .snoop_valid          (1'b0),
    .snoop_ready          (),
    .snoop_addr           (28'h000_0000),

    .apb_psel             (1'b0),
    .apb_penable          (1'b0),
    .apb_pwrite           (1'b0),
    .apb_paddr            (12'h000),
    .apb_pwdata           (32'h0000_0000),
    .apb_prdata           (),
    .apb_pready           (),
    .apb_pslverr          ()
  );

  // ---------------------------------------------------------------------------
  // SRAM enables in shift
  // ---------------------------------------------------------------------------
  localparam int MACRO_COUNT = 11;

  // Bound by module, so RTL and netlist instance names both work
  bind RM_IHPSG13_1P_512x64_c2_bm_bist icache_scan_enable_check u_scan_enable_check (
    .clk     (icache_scan_tb.clk),
    .pclk    (icache_scan_tb.pclk),
    .scan_en (icache_scan_tb.scan_en),
    .enable  (A_MEN)
  );

  bind RM_IHPSG13_1P_512x16_c2_bm_bist icache_scan_enable_check u_scan_enable_check (
    .clk     (icache_scan_tb.clk),
    .pclk    (icache_scan_tb.pclk),
    .scan_en (icache_scan_tb.scan_en),
    .enable  (A_MEN)
  );

  bind RM_IHPSG13_1P_256x64_c2_bm_bist icache_scan_enable_check u_scan_enable_check (
    .clk     (icache_scan_tb.clk),
    .pclk    (icache_scan_tb.pclk),
    .scan_en (icache_scan_tb.scan_en),
    .enable  (A_MEN)
  );

  // One line a macro, and the number of faults
  function automatic int enable_report();
    int faults;
    int found;

    faults = 0;
    found = icache_scan_enable_pkg::shift_edges.num();
    foreach (icache_scan_enable_pkg::shift_edges[macro]) begin
      int edges;
      int highs;
      int unknowns;
      int rises;

      edges = icache_scan_enable_pkg::shift_edges[macro];
      highs = icache_scan_enable_pkg::high_edges[macro];
      unknowns = icache_scan_enable_pkg::unknown_edges[macro];
      rises = icache_scan_enable_pkg::high_rises[macro];
      if (edges == 0 || highs != 0 || unknowns != 0 || rises != 0) begin
        faults++;
        $display("SCAN FAIL memory enable of %s: 1 at %0d, X at %0d of %0d shift edges, %0d rises",
                 macro, highs, unknowns, edges, rises);
      end else begin
        $display("SCAN memory enable of %s: low at all %0d shift edges", macro, edges);
      end
    end

    if (found != MACRO_COUNT) begin
      faults++;
      $display("SCAN FAIL memory enable check: %0d SRAM macros found, %0d expected", found,
               MACRO_COUNT);
    end else begin
      $display("SCAN memory enable check: %0d SRAM macros found", found);
    end
    return faults;
  endfunction

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // One xorshift sequence a chain, seeded by the chain's number, so no two
  // chains carry the same bits and no chain carries a short period
  bit pattern [CHAIN_COUNT][$];

  function automatic void make_pattern(input int chain, input int count);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    pattern[chain].delete();
    for (int index = 0; index < count; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain].push_back(state[31]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  int error_count = 0;
  int enable_faults = 0;
  int checked_bits [CHAIN_COUNT];

  // Only the chains of one clock move in each phase, and the other clock
  // stays low, so a chain that crosses from one clock to the other loses
  // its pattern.
  task automatic shift_domain(input int domain);
    int longest;
    int edge_count;

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_domain[chain] == domain && chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (longest == 0) begin
      $display("SCAN note no chain on %s", domain_name[domain]);
      return;
    end

    // The whole pattern fills the chain and then leaves it bit by bit
    edge_count = 2 * longest;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_domain[chain] == domain) begin
        make_pattern(chain, edge_count + 1);
        scan_in[chain] = pattern[chain][0];
      end
    end

    for (int shift = 1; shift <= edge_count; shift++) begin
      #(HALF_PERIOD - DRIVE_LAG);
      if (domain == 0) begin
        clk = 1'b1;
      end else begin
        pclk = 1'b1;
      end

      #(SAMPLE_LAG);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (chain_domain[chain] != domain || shift < chain_length[chain]) begin
          continue;
        end
        checked_bits[chain]++;
        if (scan_out[chain] !== pattern[chain][shift - chain_length[chain]]) begin
          error_count++;
          if (error_count <= 20) begin
            $display("SCAN FAIL chain %0d (%s, length %0d): bit %0d out %b, expected %b",
                     chain, domain_name[domain], chain_length[chain],
                     shift - chain_length[chain], scan_out[chain],
                     pattern[chain][shift - chain_length[chain]]);
          end
        end
      end

      #(HALF_PERIOD - SAMPLE_LAG);
      clk = 1'b0;
      pclk = 1'b0;

      #(DRIVE_LAG);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (chain_domain[chain] == domain) begin
          scan_in[chain] = pattern[chain][shift];
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Shift mode is set after time 0, so the clock gates' latches see scan_en
  // change and open while both clocks are low.
  initial begin
    scan_in = '0;
    #1.0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(DRIVE_LAG);

    for (int domain = 0; domain < DOMAIN_COUNT; domain++) begin
      shift_domain(domain);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (checked_bits[chain] < chain_length[chain]) begin
        error_count++;
        $display("SCAN FAIL chain %0d: %0d bits checked of %0d", chain, checked_bits[chain],
                 chain_length[chain]);
      end
    end

    enable_faults = enable_report();
    if (error_count != 0 || enable_faults != 0) begin
      $error("SCAN FAIL %0d mismatches, %0d memory enable faults", error_count, enable_faults);
      $finish;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("SCAN chain %0d: %0d flops on %s, %0d bits checked", chain, chain_length[chain],
               domain_name[chain_domain[chain]], checked_bits[chain]);
    end
    $display("SCAN PASS %0d chains, %0d SRAM enables low in shift", CHAIN_COUNT, MACRO_COUNT);
    $finish;
  end

endmodule
