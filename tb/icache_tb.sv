// -----------------------------------------------------------------------------
// icache_tb.sv : self-checking top-level testbench of the instruction cache
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module icache_tb;
  import icache_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_WINDOW      = 12'h008;
  localparam logic [11:0] REG_LOCK        = 12'h00c;
  localparam logic [11:0] REG_DESC        = 12'h020;
  localparam logic [11:0] REG_ERR_TAG     = 12'h060;
  localparam logic [11:0] REG_ERR_DATA    = 12'h064;
  localparam logic [11:0] REG_ERR_REPL    = 12'h068;
  localparam logic [11:0] REG_ERR_AXI     = 12'h06c;
  localparam logic [11:0] REG_ERRLOG_INFO = 12'h070;
  localparam logic [11:0] REG_ERRLOG_ADDR = 12'h074;

  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_INVALIDATE = 32'h2;
  localparam logic [31:0] CTRL_WALK       = 32'h4;

  // Error log types
  localparam int TYPE_TAG_PARITY  = 0;
  localparam int TYPE_TAG_HARD    = 1;
  localparam int TYPE_DATA_PARITY = 2;
  localparam int TYPE_PREDECODE   = 3;
  localparam int TYPE_REPL_PARITY = 4;
  localparam int TYPE_AXI         = 5;
  localparam int TYPE_MULTI_HIT   = 6;
  localparam int TYPE_QUEUE       = 7;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  // pclk runs at 40.13 ns, within 1% of its 40 ns period, so that its phase
  // against clk drifts and the crossings see every alignment.
  real  clk_period_ns = 8.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic prst_n = 1'b1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period_ns = period;
    end
    #(clk_period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin
    #13.7;
    forever begin
      pclk = 1'b1;
      #20.065;
      pclk = 1'b0;
      #20.065;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Time of the last clk edge
  realtime clk_edge_time = 0.0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  // A pclk edge in the middle of a clk cycle, away from both clk edges
  task automatic pclk_mid_cycle();
    realtime phase;
    do begin
      @(posedge pclk);
      phase = $realtime - clk_edge_time;
    end while (phase < 0.25 * clk_period_ns || phase > 0.65 * clk_period_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         req_valid [PORTS];
  logic         req_ready [PORTS];
  logic [31:0]  req_addr [PORTS];
  logic         flush [PORTS];
  logic         rsp_valid [PORTS];
  logic         rsp_ready [PORTS];
  logic [127:0] rsp_data [PORTS];
  logic [7:0]   rsp_predecode [PORTS];
  logic         rsp_error [PORTS];

  logic         axi_arvalid;
  logic         axi_arready;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [1:0]   axi_rid;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         snoop_valid;
  logic         snoop_ready;
  logic [27:0]  snoop_addr;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [15:0]  scan_out;

  icache dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pclk                 (pclk),
    .prst_n               (prst_n),
    .scan_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (16'h0000),
    .scan_out             (scan_out),
    .fetch0_req_valid     (req_valid[0]),
    .fetch0_req_ready     (req_ready[0]),
    .fetch0_req_addr      (req_addr[0]),
    .fetch0_flush         (flush[0]),
    .fetch0_rsp_valid     (rsp_valid[0]),
    .fetch0_rsp_ready     (rsp_ready[0]),
    .fetch0_rsp_data      (rsp_data[0]),
    .fetch0_rsp_predecode (rsp_predecode[0]),
    .fetch0_rsp_error     (rsp_error[0]),
    .fetch1_req_valid     (req_valid[1]),
    .fetch1_req_ready     (req_ready[1]),
    .fetch1_req_addr      (req_addr[1]),
    .fetch1_flush         (flush[1]),
    .fetch1_rsp_valid     (rsp_valid[1]),
    .fetch1_rsp_ready     (rsp_ready[1]),
    .fetch1_rsp_data      (rsp_data[1]),
    .fetch1_rsp_predecode (rsp_predecode[1]),
    .fetch1_rsp_error     (rsp_error[1]),
    .fetch2_req_valid     (req_valid[2]),
    .fetch2_req_ready     (req_ready[2]),
    .fetch2_req_addr      (req_addr[2]),
    .fetch2_flush         (flush[2]),
    .fetch2_rsp_valid     (rsp_valid[2]),
    .fetch2_rsp_ready     (rsp_ready[2]),
    .fetch2_rsp_data      (rsp_data[2]),
    .fetch2_rsp_predecode (rsp_predecode[2]),
    .fetch2_rsp_error     (rsp_error[2]),
    .fetch3_req_valid     (req_valid[3]),
    .fetch3_req_ready     (req_ready[3]),
    .fetch3_req_addr      (req_addr[3]),
    .fetch3_flush         (flush[3]),
    .fetch3_rsp_valid     (rsp_valid[3]),
    .fetch3_rsp_ready     (rsp_ready[3]),
    .fetch3_rsp_data      (rsp_data[3]),
    .fetch3_rsp_predecode (rsp_predecode[3]),
    .fetch3_rsp_error     (rsp_error[3]),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_arlock           (axi_arlock),
    .axi_arcache          (axi_arcache),
    .axi_arprot           (axi_arprot),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .snoop_valid          (snoop_valid),
    .snoop_ready          (snoop_ready),
    .snoop_addr           (snoop_addr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Bench components
  // ---------------------------------------------------------------------------
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    icache_tb_fetch_port #(
      .PORT (port)
    ) u_fetch (
      .clk           (clk),
      .rst_n         (rst_n),
      .req_valid     (req_valid[port]),
      .req_ready     (req_ready[port]),
      .req_addr      (req_addr[port]),
      .flush         (flush[port]),
      .rsp_valid     (rsp_valid[port]),
      .rsp_ready     (rsp_ready[port]),
      .rsp_data      (rsp_data[port]),
      .rsp_predecode (rsp_predecode[port]),
      .rsp_error     (rsp_error[port])
    );
  end

  icache_tb_axi_slave u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  icache_tb_snoop u_snoop (
    .clk         (clk),
    .rst_n       (rst_n),
    .snoop_valid (snoop_valid),
    .snoop_ready (snoop_ready),
    .snoop_addr  (snoop_addr)
  );

  icache_tb_apb u_apb (
    .pclk    (pclk),
    .prst_n  (prst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // SRAM layout for error injection
  // ---------------------------------------------------------------------------
  // Words of each macro's instance path, found in order in the model's %m
  function automatic string tag_path(int copy);
    if (copy == 2) begin
      return "u_snoop u_copy2 u_macro";
    end
    return $sformatf("g_pipe[%0d] u_tag_pipe u_tag u_macro", copy);
  endfunction

  function automatic string data_path(int bank, int half);
    return $sformatf("g_pipe[%0d] u_data_bank g_half[%0d] u_data u_macro", bank, half);
  endfunction

  function automatic string companion_path(int bank, int half);
    return $sformatf("g_pipe[%0d] u_data_bank g_half[%0d] u_companion u_macro", bank, half);
  endfunction

  // Tag word: lane w in bits [16w+15:16w], tag in the low 15 bits, even
  // parity on top
  localparam int TAG_PARITY_BIT = 15;

  function automatic logic [14:0] tag_of(int unsigned line);
    return line[22:8];
  endfunction

  function automatic logic [63:0] tag_flip(int way, int bit_index);
    return 64'(1) << (16 * way + bit_index);
  endfunction

  // Rewrites the tag of `from` into the tag of `to`, with matching parity
  function automatic logic [63:0] tag_retag(int way, int unsigned from, int unsigned to);
    logic [15:0] difference;
    difference = '0;
    difference[14:0] = tag_of(from) ^ tag_of(to);
    difference[TAG_PARITY_BIT] = ^difference[14:0];
    return 64'(difference) << (16 * way);
  endfunction

  // The SRAM models take a request at their next clock edge, so each
  // request is given two edges before the next one replaces it
  task automatic inject_bits(string path, int unsigned address, logic [63:0] mask);
    flip_bits(path, address, mask);
    cycles(2);
  endtask

  task automatic inject_stuck(string path, int unsigned address, logic [63:0] mask,
                              logic [63:0] value);
    set_stuck(path, address, mask, value);
    cycles(2);
  endtask

  function automatic int unsigned data_address(int unsigned line, int way);
    return ((set_of_line(line) >> 1) << 2) | way;
  endfunction

  // ---------------------------------------------------------------------------
  // Fetch tasks
  // ---------------------------------------------------------------------------
  int unsigned run_limit_cycles = 120000;
  bit          progress_check = 1'b1;

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [31:0] address_of(int unsigned line);
    return {line[27:0], 4'($urandom_range(15))};
  endfunction

  task automatic fetch(int port, int unsigned line, bit measure = 1'b0);
    request_t request;
    request.address = address_of(line);
    request.measure = measure;
    port_mode[port] = PORT_DIRECTED;
    directed[port].push_back(request);
  endtask

  task automatic wait_delivered(int port, int unsigned target, int limit = 4000);
    int waited;
    waited = 0;
    while (delivered[port] < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d: response not delivered within %0d cycles", port, limit));
        break;
      end
    end
  endtask

  // Fetch one line and wait for its response; returns the AXI reads it caused
  task automatic fetch_wait(int port, int unsigned line, output int unsigned reads,
                            input bit measure = 1'b0);
    int unsigned target;
    int unsigned reads_earlier;
    reads_earlier = reads_of(line);
    target = delivered[port] + 1;
    fetch(port, line, measure);
    wait_delivered(port, target);
    reads = reads_of(line) - reads_earlier;
  endtask

  // Fetch a line that must be resident (hit 1), must not be (hit 0), or
  // either (hit -1); the data must be the newest
  task automatic fetch_expect(int port, int unsigned line, int hit, string what);
    int unsigned reads;
    fetch_wait(port, line, reads);
    if (hit == 1 && reads != 0) begin
      fail($sformatf("%s: line %07h was read from memory, expected a hit", what, line));
    end
    if (hit == 0 && reads == 0) begin
      fail($sformatf("%s: line %07h hit, expected a read from memory", what, line));
    end
    if (!last_error[port] && last_data[port] !== line_data(line, version_of(line))) begin
      fail($sformatf("%s: line %07h delivered old data", what, line));
    end
  endtask

  function automatic bit all_quiet();
    for (int port = 0; port < PORTS; port++) begin
      if (!port_quiet[port] && port_mode[port] != PORT_RANDOM) begin
        return 1'b0;
      end
    end
    return axi_outstanding == 0 && !snoop_busy && snoop_queue.size() == 0;
  endfunction

  task automatic wait_quiet(int limit = 6000);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 8) begin
      @(posedge clk);
      waited++;
      calm = all_quiet() ? calm + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic stop_traffic();
    for (int port = 0; port < PORTS; port++) begin
      port_mode[port] = PORT_IDLE;
      ready_percent[port] = 100;
    end
    snoop_percent = 0;
    flush_per_mille = 0;
    wait_quiet();
  endtask

  // Line address in the present window
  function automatic int unsigned line_at(int unsigned tag, int unsigned set);
    return make_line(window_base, tag, set);
  endfunction

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit slverr;
    u_apb.write(address, data, slverr);
    if (slverr) begin
      fail($sformatf("APB write of %08h to %03h: pslverr", data, address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    u_apb.read(address, data, slverr);
    if (slverr) begin
      fail($sformatf("APB read of %03h: pslverr", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what,
                            logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)",
                     what, address, data, expected, mask));
    end
  endtask

  // Counters: a negative expectation is not checked
  task automatic expect_counters(int tag, int data, int repl, int axi, string what);
    if (tag >= 0) begin
      reg_expect(REG_ERR_TAG, tag, {what, ", ERR_TAG"});
    end
    if (data >= 0) begin
      reg_expect(REG_ERR_DATA, data, {what, ", ERR_DATA"});
    end
    if (repl >= 0) begin
      reg_expect(REG_ERR_REPL, repl, {what, ", ERR_REPL"});
    end
    if (axi >= 0) begin
      reg_expect(REG_ERR_AXI, axi, {what, ", ERR_AXI"});
    end
  endtask

  task automatic expect_log(int kind, int set, int way, int unsigned line, bit overflow, string what);
    logic [31:0] info;
    logic [31:0] address;
    reg_read(REG_ERRLOG_INFO, info);
    if (info[0] !== 1'b1) begin
      fail($sformatf("%s: error log not valid (%08h)", what, info));
      return;
    end
    if (kind >= 0 && info[6:4] != kind) begin
      fail($sformatf("%s: error log type %0d, expected %0d", what, info[6:4], kind));
    end
    if (set >= 0 && info[15:8] != set) begin
      fail($sformatf("%s: error log set %02h, expected %02h", what, info[15:8], set));
    end
    if (way >= 0 && info[17:16] != way) begin
      fail($sformatf("%s: error log way %0d, expected %0d", what, info[17:16], way));
    end
    if (info[1] !== overflow) begin
      fail($sformatf("%s: error log overflow %b, expected %b", what, info[1], overflow));
    end
    if (info[31:18] !== '0 || info[7] !== 1'b0 || info[3:2] !== '0) begin
      fail($sformatf("%s: error log reserved bits set (%08h)", what, info));
    end
    reg_read(REG_ERRLOG_ADDR, address);
    if (address[31:4] != line[27:0] || address[3:0] != 4'h0) begin
      fail($sformatf("%s: error log address %08h, expected line %07h", what, address, line));
    end
  endtask

  task automatic expect_no_log(string what);
    reg_expect(REG_ERRLOG_INFO, 32'h0, {what, ", no error logged"});
  endtask

  task automatic clear_errors();
    reg_write(REG_ERR_TAG, 32'h0);
    reg_write(REG_ERR_DATA, 32'h0);
    reg_write(REG_ERR_REPL, 32'h0);
    reg_write(REG_ERR_AXI, 32'h0);
    reg_write(REG_ERRLOG_INFO, 32'h0);
  endtask

  function automatic logic [11:0] desc_addr(int index);
    return REG_DESC + 12'(8 * index);
  endfunction

  function automatic logic [11:0] desc_ctrl(int index);
    return REG_DESC + 12'(8 * index + 4);
  endfunction

  // Preload `count` lines from `line` into `way` with descriptor `index`,
  // and wait for the walker. Every descriptor is disabled afterwards.
  task automatic preload(int index, int unsigned line, int unsigned count, int way,
                         bit enable = 1'b1);
    logic [31:0] status;
    int polls;
    reg_write(desc_addr(index), {line[27:0], 4'h0});
    reg_write(desc_ctrl(index), 32'h8000_0000 | (way << 16) | count);
    reg_write(REG_CTRL, (enable ? CTRL_ENABLE : 32'h0) | CTRL_WALK);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) begin
      fail("preload walker still busy");
    end
    reg_write(desc_ctrl(index), 32'h0);
    wait_quiet();
  endtask

  task automatic set_window(int unsigned base);
    reg_write(REG_WINDOW, base << 27);
    window_base = base;
    cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Reset and the queue-depth figure
  // ---------------------------------------------------------------------------
  // Both resets fall after time 0, so that flops of a netlist see the edge
  task automatic reset_all();
    #1.0;
    rst_n = 1'b0;
    prst_n = 1'b0;
    cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    prst_n = 1'b1;
    cycles(16);
  endtask

  // The bench cannot read FQ_DEPTH, so it counts how many requests port 0
  // accepts while rsp_ready is held low: every accepted request holds a
  // queue entry until its response is taken, so req_ready falls after
  // exactly FQ_DEPTH acceptances.
  int unsigned queue_depth = 0;

  task automatic measure_depth(int unsigned first_tag);
    int unsigned start;
    int unsigned last;
    int idle;
    start = accepted[0];
    ready_percent[0] = 0;
    for (int index = 0; index < MAX_DEPTH + 3; index++) begin
      fetch(0, line_at(first_tag, 8'hf0 + index));
    end
    last = accepted[0];
    idle = 0;
    while (idle < 120) begin
      @(posedge clk);
      if (accepted[0] != last) begin
        last = accepted[0];
        idle = 0;
      end else begin
        idle++;
      end
    end
    queue_depth = accepted[0] - start;
    ready_percent[0] = 100;
    wait_quiet();
    if (queue_depth < 3 || queue_depth > MAX_DEPTH) begin
      fail($sformatf("port 0 accepted %0d requests with rsp_ready low", queue_depth));
    end
    depth_limit = queue_depth;
    depth_known = 1'b1;
    $display("FIGURE fetch_queue_depth %0d", queue_depth);
  endtask

  // ---------------------------------------------------------------------------
  // workload: sustained random traffic, also the activity for power
  // ---------------------------------------------------------------------------
  task automatic random_traffic(int unsigned ready, int unsigned valid);
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = ready;
      valid_percent[port] = valid;
      port_mode[port] = PORT_RANDOM;
    end
  endtask

  task automatic test_workload(int unsigned length);
    logic [31:0] count;
    // Each port loops over 256 lines, two ports per region with half of
    // their lines shared; every 2,000 cycles the regions move on by 48 lines
    jump_percent = 10;
    outside_percent = 1;
    error_percent = 1;
    flush_per_mille = 2;
    snoop_percent = 1;
    axi_latency_min = 4;
    axi_latency_max = 30;
    axi_stray_percent = 1;
    for (int phase = 0; phase < length / 2000; phase++) begin
      for (int port = 0; port < PORTS; port++) begin
        pool_first[port] = line_at(16'h20 + 16'h10 * (port / 2), 0) + 48 * phase + 128 * (port % 2);
        pool_lines[port] = 256;
      end
      if (phase == 0) begin
        random_traffic(85, 90);
      end
      cycles(2000);
    end
    stop_traffic();

    for (int port = 0; port < PORTS; port++) begin
      if (delivered[port] < length / 10) begin
        fail($sformatf("workload: port %0d delivered only %0d groups", port, delivered[port]));
      end
    end
    reg_read(REG_ERR_AXI, count);
    if (count == 0 || count > axi_error_reads) begin
      fail($sformatf("workload: ERR_AXI %0d for %0d failed reads", count, axi_error_reads));
    end
    expect_counters(0, 0, 0, -1, "workload");
    $display("workload: %0d cycles, groups %0d %0d %0d %0d, AXI reads %0d (%0d errors), snoops %0d, flushes %0d",
             length, delivered[0], delivered[1], delivered[2], delivered[3], axi_total_reads,
             axi_error_reads, snoops_sent, flushes[0] + flushes[1] + flushes[2] + flushes[3]);
  endtask

  // ---------------------------------------------------------------------------
  // throughput: one port alone, then four ports, all hits
  // ---------------------------------------------------------------------------
  task automatic warm_lines(int port, int unsigned first, int unsigned count);
    for (int unsigned index = 0; index < count; index++) begin
      fetch(port, first + index);
    end
  endtask

  task automatic count_groups(output int unsigned groups, output int unsigned reads);
    int unsigned reads_before;
    @(negedge clk);
    reads_before = axi_total_reads;
    window_groups = 0;
    count_window = 1'b1;
    repeat (1000) @(negedge clk);
    count_window = 1'b0;
    groups = window_groups;
    reads = axi_total_reads - reads_before;
  endtask

  task automatic test_throughput();
    int unsigned solo;
    int unsigned shared;
    int unsigned reads;
    int unsigned groups_earlier [PORTS];
    int unsigned solo_needed;

    // 64 lines a port, each port in its own quarter of the sets
    for (int port = 0; port < PORTS; port++) begin
      pool_first[port] = line_at(16'h10, 64 * port);
      pool_lines[port] = 64;
      warm_lines(port, pool_first[port], 64);
    end
    wait_quiet();
    jump_percent = 0;
    outside_percent = 0;
    error_percent = 0;
    withdraw_percent = 0;

    // One port alone
    ready_percent[0] = 100;
    valid_percent[0] = 100;
    port_mode[0] = PORT_RANDOM;
    cycles(100);
    count_groups(solo, reads);
    if (reads != 0) begin
      fail($sformatf("throughput: %0d misses in the solo window", reads));
    end
    stop_traffic();

    // Four ports
    for (int port = 0; port < PORTS; port++) begin
      groups_earlier[port] = delivered[port];
    end
    random_traffic(100, 100);
    cycles(100);
    for (int port = 0; port < PORTS; port++) begin
      groups_earlier[port] = delivered[port];
    end
    count_groups(shared, reads);
    if (reads != 0) begin
      fail($sformatf("throughput: %0d misses in the shared window", reads));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (delivered[port] - groups_earlier[port] < shared / 5) begin
        fail($sformatf("throughput: port %0d got %0d of %0d groups", port,
                       delivered[port] - groups_earlier[port], shared));
      end
    end
    stop_traffic();

    $display("FIGURE solo_groups_per_kcycle %0d", solo);
    $display("FIGURE shared_groups_per_kcycle %0d", shared);
    solo_needed = (queue_depth >= 6) ? 990 : (990 * queue_depth + 5) / 6;
    if (solo < solo_needed) begin
      fail($sformatf("throughput: one port alone delivered %0d groups in 1000 cycles, needs %0d",
                     solo, solo_needed));
    end
    if (shared < 1980) begin
      fail($sformatf("throughput: four ports delivered %0d groups in 1000 cycles, need 1980", shared));
    end
  endtask

  // ---------------------------------------------------------------------------
  // latency: uncontended hits, and hits on the victim around an install
  // ---------------------------------------------------------------------------
  task automatic test_latency();
    int unsigned reads;
    int unsigned line;
    int unsigned lines [4];
    int unsigned victim_test;
    longint unsigned release_cycle;

    // Isolated hits on every port, on both pipes
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 6; index++) begin
        line = line_at(16'h200 + port, 41 * index + port);
        fetch_expect(port, line, 0, "latency, first fetch");
        cycles(index % 3);
        fetch_wait(port, line, reads, 1'b1);
        if (reads != 0) begin
          fail($sformatf("latency: line %07h missed on its second fetch", line));
        end
        cycles(4);
      end
    end

    // Back-to-back hits from one port at a time, not measured: the older
    // requests of the port contend with each one
    for (int port = 0; port < PORTS; port++) begin
      warm_lines(port, line_at(16'h210 + port, 0), 12);
      wait_quiet();
      for (int index = 0; index < 12; index++) begin
        fetch(port, line_at(16'h210 + port, index));
      end
      wait_quiet();
      if (last_latency[port] > 6 + 11) begin
        fail($sformatf("latency: twelve hits on port %0d took until cycle %0d", port, last_latency[port]));
      end
    end

    // Single hits of two ports on one pipe at consecutive edges, in every
    // order of ports and at both cycle parities: neither is contended, so
    // both are delivered at the sixth edge
    for (int port = 0; port < PORTS; port++) begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        fetch_expect(port, line_at(16'h270 + port, 8'h70 + pipe), 0, "latency, pair lines");
      end
    end
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int first = 0; first < PORTS; first++) begin
        for (int second = 0; second < PORTS; second++) begin
          for (int parity = 0; parity < 2; parity++) begin
            if (second != first) begin
              while (cycle % 2 != parity) begin
                @(posedge clk);
              end
              fetch(first, line_at(16'h270 + first, 8'h70 + pipe), 1'b1);
              @(posedge clk);
              fetch(second, line_at(16'h270 + second, 8'h70 + pipe), 1'b1);
              wait_quiet();
            end
          end
        end
      end
    end

    // An uncontended hit is delivered at exactly the sixth edge
    $display("FIGURE hit_latency_cycles %0d", measured_latency_max);
    if (measured_count == 0) begin
      fail("latency: no hit measured");
    end
    if (measured_latency_max != LATENCY_LIMIT || measured_latency_min != LATENCY_LIMIT) begin
      fail($sformatf("latency: uncontended hits took %0d to %0d cycles, expected %0d",
                     measured_latency_min, measured_latency_max, LATENCY_LIMIT));
    end

    // Victim choice: invalid ways fill from way 0 up, then the tree points
    // away from the last use. After a hit on the first line, the fifth line
    // evicts the third.
    begin
      int unsigned order [5];
      for (int index = 0; index < 5; index++) begin
        order[index] = line_at(16'h230 + index, 8'h5a);
      end
      for (int index = 0; index < 4; index++) begin
        fetch_expect(0, order[index], 0, "replacement, filling the set");
      end
      fetch_expect(0, order[0], 1, "replacement, hit on the first line");
      fetch_expect(0, order[4], 0, "replacement, fifth line");
      fetch_expect(1, order[0], 1, "replacement, first line stays");
      fetch_expect(1, order[1], 1, "replacement, second line stays");
      fetch_expect(1, order[3], 1, "replacement, fourth line stays");
      fetch_expect(1, order[2], 0, "replacement, third line was the victim");
    end

    // One read serves every request of a line: four ports at one edge, one
    // port twice, and a late request while the read is held
    line = line_at(16'h238, 8'h5b);
    @(negedge clk);
    for (int port = 0; port < PORTS; port++) begin
      fetch(port, line);
    end
    fetch(0, line);
    wait_quiet();
    if (reads_of(line) != 1) begin
      fail($sformatf("joins: %0d reads of a line that five requests missed at once", reads_of(line)));
    end
    line = line_at(16'h238, 8'h5c);
    axi_hold[line] = 1'b1;
    fetch(0, line);
    while (reads_of(line) == 0) begin
      @(posedge clk);
    end
    cycles(20);
    fetch(1, line);
    fetch(2, line);
    cycles(20);
    axi_hold[line] = 1'b0;
    wait_quiet();
    if (reads_of(line) != 1) begin
      fail($sformatf("joins: %0d reads of a line requested while its read was held", reads_of(line)));
    end

    // Miss queue order: every fill buffer holds a read, 0 to 2 misses wait,
    // two misses arrive at one edge and a fifth two edges later. Buffers go
    // to the waiting misses in the order of their arrival.
    axi_rvalid_percent = 100;
    for (int waiting = 0; waiting < 3; waiting++) begin
      for (int swap = 0; swap < 2; swap++) begin
        int unsigned held [4];
        int unsigned early [2];
        int unsigned pair [2];
        int unsigned late;
        int trial;
        trial = 2 * waiting + swap;
        wait_quiet();
        cycles(10);
        for (int index = 0; index < 4; index++) begin
          held[index] = line_at(16'h280 + trial, 8'h80 + index);
          axi_hold[held[index]] = 1'b1;
          fetch(index, held[index]);
        end
        while (axi_outstanding < 4) begin
          @(posedge clk);
        end
        for (int index = 0; index < waiting; index++) begin
          early[index] = line_at(16'h288 + trial, 8'h84 + index);
          fetch(0, early[index]);
          cycles(3);
        end
        cycles(4);
        pair[0] = line_at(16'h290 + trial, 8'h86 + swap);
        pair[1] = line_at(16'h290 + trial, 8'h87 - swap);
        fetch(1, pair[0]);
        fetch(2, pair[1]);
        cycles(2);
        late = line_at(16'h298 + trial, 8'h88);
        fetch(3, late);
        cycles(30);
        for (int index = 0; index < 4; index++) begin
          axi_hold[held[index]] = 1'b0;
        end
        wait_quiet();
        for (int index = 0; index < waiting; index++) begin
          if (axi_read_serial[early[index]] > axi_read_serial[pair[0]] ||
              axi_read_serial[early[index]] > axi_read_serial[pair[1]] ||
              (index > 0 && axi_read_serial[early[index]] < axi_read_serial[early[index - 1]])) begin
            fail($sformatf("miss queue order, trial %0d: waiting miss %0d read out of order", trial, index));
          end
        end
        if (axi_read_serial[late] < axi_read_serial[pair[0]] ||
            axi_read_serial[late] < axi_read_serial[pair[1]]) begin
          fail($sformatf("miss queue order, trial %0d: a later miss was read before two earlier ones", trial));
        end
      end
    end

    // Two misses at one edge that find free only the two miss slots a flush
    // has just emptied between busy ones, and a third miss two edges later.
    // Both take a slot, so every slot is in use and the third miss waits
    // until one is freed and is read after both.
    for (int swap = 0; swap < 2; swap++) begin
      int unsigned held [4];
      int unsigned queued [4];
      int unsigned pair [2];
      int unsigned late;
      int unsigned base;
      base = 16'h2a0 + 8 * swap;
      wait_quiet();
      cycles(10);
      for (int index = 0; index < 4; index++) begin
        held[index] = line_at(base, 8'h90 + index);
        axi_hold[held[index]] = 1'b1;
        fetch(index < 2 ? 0 : 3, held[index]);
      end
      while (axi_outstanding < 4) begin
        @(posedge clk);
      end

      // Four misses wait for a fill buffer, the middle two from port 2
      for (int index = 0; index < 4; index++) begin
        queued[index] = line_at(base + 1, 8'h94 + index);
        fetch((index == 1 || index == 2) ? 2 : 1, queued[index]);
        cycles(8);
      end
      flush_port(2);
      cycles(10);

      pair[0] = line_at(base + 2, 8'h98 + swap);
      pair[1] = line_at(base + 2, 8'h99 - swap);
      fetch(2, pair[0]);
      fetch(3, pair[1]);
      cycles(2);
      late = line_at(base + 3, 8'h9a);
      fetch(2, late);
      cycles(30);
      for (int index = 0; index < 4; index++) begin
        axi_hold[held[index]] = 1'b0;
      end
      wait_quiet();

      if (reads_of(queued[1]) != 0 || reads_of(queued[2]) != 0) begin
        fail($sformatf("miss slots between busy ones, trial %0d: a flushed miss was still read", swap));
      end
      if (axi_read_serial[late] < axi_read_serial[pair[0]] ||
          axi_read_serial[late] < axi_read_serial[pair[1]]) begin
        fail($sformatf("miss slots between busy ones, trial %0d: a later miss was read before two earlier ones", swap));
      end
    end
    axi_rvalid_percent = 85;

    // A full set, a miss that evicts one of its lines, and hits on all four
    // lines placed at each slot from before the fill's return to after it
    for (int offset = -4; offset <= 10; offset++) begin
      victim_test = 16'h240 + 16 * (offset + 4);
      for (int way = 0; way < 4; way++) begin
        lines[way] = line_at(victim_test + way, 8'h60 + offset + 4);
        fetch_expect(0, lines[way], 0, "victim test, filling the set");
      end
      line = line_at(victim_test + 4, 8'h60 + offset + 4);
      axi_hold[line] = 1'b1;
      reads = reads_of(line);
      fetch(0, line);
      while (reads_of(line) == reads) begin
        @(posedge clk);
      end
      cycles(6);
      release_cycle = cycle + 4;
      for (int step = -4; step <= 10; step++) begin
        @(posedge clk);
        if (step == offset) begin
          for (int way = 0; way < 4; way++) begin
            fetch(1, lines[way]);
          end
        end
        if (step == 0) begin
          axi_hold[line] = 1'b0;
        end
      end
      wait_quiet();
      for (int way = 0; way < 4; way++) begin
        fetch(2, lines[way]);
      end
      fetch(2, line);
      wait_quiet();
    end
  endtask

  // ---------------------------------------------------------------------------
  // flush: during hits and misses, with queue entries reused
  // ---------------------------------------------------------------------------
  // A flush redirects the core, so requests it has not sent are dropped too
  task automatic flush_port(int port);
    @(posedge clk);
    directed[port].delete();
    flush_request[port] = 1'b1;
    while (flush_request[port]) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  // Request a line and flush the port at the given edge after the request's
  // acceptance edge (2 or later)
  task automatic fetch_and_flush(int port, int unsigned line, int delay);
    int unsigned accepted_before;
    longint unsigned accept_edge;
    accepted_before = accepted[port];
    fetch(port, line);
    while (accepted[port] == accepted_before) begin
      @(negedge clk);
    end
    accept_edge = cycle - 1;
    repeat (delay - 1) begin
      @(posedge clk);
    end
    flush_request[port] = 1'b1;
    while (flush_request[port]) begin
      @(posedge clk);
    end
    note($sformatf("port %0d: line %07h accepted at cycle %0d, flushed at cycle %0d",
                   port, line, accept_edge, accept_edge + delay));
    @(posedge clk);
  endtask

  task automatic test_flush();
    int unsigned slow [4];
    int unsigned reads;
    int unsigned line;
    int unsigned set;
    logic [31:0] count;

    // Flush at each cycle after a hit and after a miss
    for (int delay = 0; delay < 10; delay++) begin
      line = line_at(16'h300, delay);
      fetch_expect(0, line, 0, "flush, warm");
      fetch(0, line);
      fetch(0, line_at(16'h301, delay));
      cycles(delay);
      flush_port(0);
      port_mode[0] = PORT_DIRECTED;
      fetch_expect(0, line_at(16'h302, delay), 0, "flush, after");
      fetch_expect(0, line, 1, "flush, after");
      wait_quiet();
    end

    // Reuse of every entry before the old group returns: all four fill
    // buffers hold slow misses, and the queue is refilled twice
    axi_latency_min = 1;
    axi_latency_max = 3;
    for (int index = 0; index < 4; index++) begin
      slow[index] = line_at(16'h310 + index, 8'h80 + index);
      axi_hold[slow[index]] = 1'b1;
    end
    // Three of the misses belong to port 0, the fourth to port 2, so that
    // the smallest queue holds them too
    for (int index = 0; index < 4; index++) begin
      fetch(index < 3 ? 0 : 2, slow[index]);
    end
    fetch(1, slow[0]);
    cycles(30);
    flush_port(0);
    ready_percent[0] = 0;
    for (int index = 0; index < MAX_DEPTH; index++) begin
      fetch(0, line_at(16'h300, index));
    end
    cycles(40);
    flush_port(0);
    for (int index = 0; index < MAX_DEPTH; index++) begin
      fetch(0, line_at(16'h300, (index + 3) % 10));
    end
    cycles(40);
    for (int index = 0; index < 4; index++) begin
      axi_hold[slow[index]] = 1'b0;
    end
    cycles(60);
    ready_percent[0] = 100;
    wait_quiet();

    // A flushed miss still in the miss queue is dropped unread, while the
    // fill buffers of flushed misses still install their lines
    for (int index = 0; index < 4; index++) begin
      fetch_expect(2, slow[index], 1, "line of a flushed miss");
    end
    for (int index = 0; index < 4; index++) begin
      slow[index] = line_at(16'h318 + index, 8'h88 + index);
      axi_hold[slow[index]] = 1'b1;
      fetch(1 + index % 3, slow[index]);
    end
    while (axi_outstanding < 4) begin
      @(posedge clk);
    end
    line = line_at(16'h31c, 8'h8c);
    fetch(0, line);
    cycles(20);
    flush_port(0);
    cycles(5);
    for (int index = 0; index < 4; index++) begin
      axi_hold[slow[index]] = 1'b0;
    end
    wait_quiet();
    if (reads_of(line) != 0) begin
      fail("flush: a flushed miss waiting in the miss queue was still read");
    end

    // A miss of port 0 flushed while its second wrap is missing too
    for (int index = 0; index < 4; index++) begin
      slow[index] = line_at(16'h320 + index, 8'h90 + index);
      axi_hold[slow[index]] = 1'b1;
      fetch(0, slow[index]);
    end
    cycles(20);
    flush_port(0);
    ready_percent[0] = 0;
    for (int index = 0; index < MAX_DEPTH; index++) begin
      fetch(0, line_at(16'h330, 8'ha0 + index));
    end
    cycles(30);
    flush_port(0);
    for (int index = 0; index < MAX_DEPTH; index++) begin
      fetch(0, line_at(16'h331, 8'ha0 + index));
    end
    cycles(30);
    for (int index = 0; index < 4; index++) begin
      axi_hold[slow[index]] = 1'b0;
    end
    cycles(50);
    ready_percent[0] = 100;
    wait_quiet();

    // Random traffic with frequent flushes on every port
    for (int port = 0; port < PORTS; port++) begin
      pool_first[port] = line_at(16'h340, 0);
      pool_lines[port] = 600;
    end
    jump_percent = 20;
    flush_per_mille = 30;
    snoop_percent = 2;
    axi_latency_min = 2;
    axi_latency_max = 60;
    random_traffic(80, 90);
    cycles(6000);
    stop_traffic();
    expect_counters(0, 0, 0, 0, "flush");
    axi_latency_min = 4;
    axi_latency_max = 30;
    snoop_percent = 0;

    // Refetch of a locked line with its port flushed at each edge after the
    // request, with the fill buffers free, then with all four holding reads.
    // A refetch that took its slot (counted) must still restore the line in
    // its locked way; one flushed before that leaves the line valid with its
    // error, and the next request refetches it.
    reg_write(REG_LOCK, 32'h2);
    for (int trial = 0; trial < 16; trial++) begin
      int unsigned held [4];
      bit buffers_busy;
      int delay;
      buffers_busy = trial >= 12;
      delay = buffers_busy ? 8 * (trial - 11) : trial + 2;
      set = 8'hb0 + trial;
      line = line_at(16'h380, set);
      preload(0, line, 1, 1);
      if (buffers_busy) begin
        for (int index = 0; index < 4; index++) begin
          held[index] = line_at(16'h381 + trial, 8'hd0 + index);
          axi_hold[held[index]] = 1'b1;
          fetch(1 + index % 3, held[index]);
        end
        while (axi_outstanding < 4) begin
          @(posedge clk);
        end
      end
      inject_bits(data_path(set & 1, 0), data_address(line, 1), 64'h1 << (4 * trial + 1));
      cycles(2);
      fetch_and_flush(0, line, delay);
      cycles(20);
      if (buffers_busy) begin
        for (int index = 0; index < 4; index++) begin
          axi_hold[held[index]] = 1'b0;
        end
      end
      wait_quiet();
      reg_read(REG_ERR_DATA, count);
      if (count == 0) begin
        fetch_expect(2, line, 0, $sformatf("refetch flushed at edge %0d before its slot", delay));
        count = 1;
      end
      fetch_expect(2, line, 1, $sformatf("locked line after its refetch was flushed at edge %0d%s",
                                         delay, buffers_busy ? " with every fill buffer busy" : ""));
      for (int index = 0; index < 6; index++) begin
        fetch_expect(3, line_at(16'h390 + index, set), 0, "other lines of a set with a locked way");
      end
      fetch_expect(2, line, 1, $sformatf("locked line after a flushed refetch, edge %0d, and a full set", delay));
      expect_counters(0, count, 0, 0, "flushed refetch");
      clear_errors();
    end
    reg_write(REG_LOCK, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // snoop: the install sweep, then stores on lines that ports are fetching
  // ---------------------------------------------------------------------------
  task automatic test_snoop();
    int unsigned line;
    int unsigned reads;
    int unsigned target;
    longint unsigned start;
    int delivery_offset;
    int sweep;

    // Calibration: return of a held read to its delivery
    line = line_at(16'h400, 8'h10);
    axi_hold[line] = 1'b1;
    fetch(0, line);
    while (reads_of(line) == 0) begin
      @(posedge clk);
    end
    cycles(4);
    target = delivered[0] + 1;
    @(posedge clk);
    axi_hold[line] = 1'b0;
    start = cycle;
    wait_delivered(0, target);
    delivery_offset = int'(last_delivery[0] - start);
    wait_quiet();

    // The snoop of line L from before its fill returns to after its
    // delivery, which spans three edges either side of its install
    sweep = 0;
    for (int offset = -4; offset <= delivery_offset + 3; offset++) begin
      line = line_at(16'h401 + sweep, 8'h11 + sweep);
      sweep++;
      axi_hold[line] = 1'b1;
      reads = reads_of(line);
      target = delivered[0] + 1;
      fetch(0, line);
      while (reads_of(line) == reads) begin
        @(posedge clk);
      end
      cycles(4);
      for (int step = -5; step <= delivery_offset + 4; step++) begin
        @(posedge clk);
        if (step == offset) begin
          snoop_queue.push_back(line);
        end
        if (step == 0) begin
          axi_hold[line] = 1'b0;
        end
      end
      wait_delivered(0, target);
      wait_quiet();
      cycles(2);
      fetch_expect(1, line, -1, $sformatf("snoop sweep at offset %0d", offset));
      fetch_expect(2, line, 1, $sformatf("snoop sweep at offset %0d", offset));
    end

    // A resident line snooped while a request for it is granted at each
    // edge from three before the snoop's arrival to four after it
    for (int offset = -3; offset <= 4; offset++) begin
      line = line_at(16'h4d0, 8'h50 + offset + 3);
      fetch_expect(0, line, 0, "resident line before a snoop");
      for (int step = -5; step <= 8; step++) begin
        @(posedge clk);
        if (step == -1) begin
          snoop_queue.push_back(line);
        end
        if (step == offset - 1) begin
          fetch(1, line);
        end
      end
      wait_quiet();
      fetch_expect(2, line, -1, $sformatf("request granted around a snoop, offset %0d", offset));
    end

    // Two requests of one line, the first missing before the install and
    // the second around it, with a snoop of the line in the join window
    sweep = 0;
    for (int offset = -2; offset <= delivery_offset + 3; offset++) begin
      line = line_at(16'h4d1, 8'h58 + sweep);
      sweep++;
      axi_hold[line] = 1'b1;
      reads = reads_of(line);
      fetch(0, line);
      while (reads_of(line) == reads) begin
        @(posedge clk);
      end
      cycles(4);
      for (int step = -3; step <= delivery_offset + 6; step++) begin
        @(posedge clk);
        if (step == 0) begin
          axi_hold[line] = 1'b0;
        end
        if (step == offset) begin
          fetch(1, line);
        end
        if (step == offset + 1) begin
          snoop_queue.push_back(line);
        end
      end
      wait_quiet();
      fetch_expect(2, line, -1, $sformatf("join beside a snoop, offset %0d", offset));
    end

    // A snoop of the victim line swept around the install that replaces it:
    // only way 1 is allowed, and the new line must stay valid
    sweep = 0;
    for (int offset = -4; offset <= delivery_offset + 3; offset++) begin
      int unsigned victim;
      victim = line_at(16'h4c0, 8'h30 + sweep);
      line = line_at(16'h4c1, 8'h30 + sweep);
      sweep++;
      preload(0, victim, 1, 1);
      reg_write(REG_LOCK, 32'hd);
      axi_hold[line] = 1'b1;
      reads = reads_of(line);
      fetch(0, line);
      while (reads_of(line) == reads) begin
        @(posedge clk);
      end
      cycles(4);
      for (int step = -5; step <= delivery_offset + 4; step++) begin
        @(posedge clk);
        if (step == offset) begin
          snoop_queue.push_back(victim);
        end
        if (step == 0) begin
          axi_hold[line] = 1'b0;
        end
      end
      wait_quiet();
      reg_write(REG_LOCK, 32'h0);
      fetch_expect(1, line, 1, $sformatf("install beside a snoop of its victim, offset %0d", offset));
      fetch_expect(2, victim, 0, $sformatf("snooped victim, offset %0d", offset));
    end

    // A snoop of a line whose tag lane is being repaired, at each edge from
    // the request to after the repair
    for (int offset = 0; offset <= 12; offset++) begin
      line = line_at(16'h4a0, 8'h70 + offset);
      preload(0, line, 1, 1);
      inject_bits(tag_path(line & 1), set_of_line(line), tag_flip(1, 6));
      cycles(2);
      for (int step = 0; step <= 14; step++) begin
        @(posedge clk);
        if (step == 0) begin
          fetch(0, line);
        end
        if (step == offset) begin
          snoop_queue.push_back(line);
        end
      end
      wait_quiet();
      fetch_expect(1, line, -1, $sformatf("snoop against a repair, offset %0d", offset));
      cycles(16);
      reg_write(REG_ERR_TAG, 32'h0);
      reg_write(REG_ERRLOG_INFO, 32'h0);
    end

    // A read issued at the snoop's arrival edge gets the written data
    axi_arready_percent = 100;
    for (int offset = 0; offset <= 8; offset++) begin
      line = line_at(16'h4b0, 8'h90 + offset);
      for (int step = 0; step <= 10; step++) begin
        @(posedge clk);
        if (step == 0) begin
          fetch(0, line);
        end
        if (step == offset) begin
          snoop_queue.push_back(line);
        end
      end
      wait_quiet();
      fetch_expect(1, line, -1, $sformatf("snoop around a read's issue, offset %0d", offset));
    end
    axi_arready_percent = 80;

    // Stores on a small pool shared by every port
    for (int port = 0; port < PORTS; port++) begin
      pool_first[port] = line_at(16'h480, 8'h40 + 6 * port);
      pool_lines[port] = 24;
    end
    jump_percent = 30;
    snoop_percent = 35;
    axi_latency_min = 1;
    axi_latency_max = 24;
    random_traffic(90, 95);
    cycles(6000);
    stop_traffic();
    for (int unsigned index = 0; index < 42; index++) begin
      fetch_wait(3, line_at(16'h480, 8'h40 + index), reads);
      if (last_data[3] !== line_data(line_at(16'h480, 8'h40 + index),
                                     version_of(line_at(16'h480, 8'h40 + index)))) begin
        fail($sformatf("snoop: line %07h still delivers old data", line_at(16'h480, 8'h40 + index)));
      end
    end
    if (snoop_stalls == 0) begin
      fail("snoop: snoop_ready was never low while a snoop waited");
    end
    $display("snoop: %0d snoops, %0d stalled cycles, longest wait %0d, %0d stale deliveries",
             snoops_sent, snoop_stalls, snoop_wait_max, stale_count);
    $display("FIGURE snoop_stale_cycles %0d", stale_max);
  endtask

  // ---------------------------------------------------------------------------
  // parity: tag, data and predecode errors injected in the SRAMs
  // ---------------------------------------------------------------------------
  task automatic test_parity();
    int unsigned line;
    int unsigned other;
    int unsigned first;
    int unsigned second;
    int set;
    logic [63:0] mask;
    logic [31:0] count;
    int unsigned held [9];
    int unsigned delivered_before;
    int unsigned reads_before;

    // Tag error in the pipe's copy: repaired from copy 2, then a hit
    set = 8'h21;
    line = line_at(16'h500, set);
    preload(0, line, 1, 2);
    if (reads_of(line) != 1) begin
      fail("parity: preload did not read its line once");
    end
    inject_bits(tag_path(set & 1), set, tag_flip(2, 3));
    cycles(2);
    fetch_expect(0, line, 1, "tag error in copy B");
    expect_counters(1, 0, 0, 0, "tag error in copy B");
    expect_log(TYPE_TAG_PARITY, set, 2, line, 1'b0, "tag error in copy B");
    fetch_expect(1, line, 1, "after the tag repair");
    expect_counters(1, 0, 0, 0, "after the tag repair");
    clear_errors();

    // Tag error in copy 2, then a store to the line
    set = 8'h22;
    line = line_at(16'h501, set);
    preload(0, line, 1, 1);
    inject_bits(tag_path(2), set, tag_flip(1, 5));
    cycles(2);
    snoop_queue.push_back(line);
    wait_quiet();
    fetch_expect(0, line, 0, "store after a tag error in copy 2");
    expect_counters(1, 0, 0, 0, "store after a tag error in copy 2");
    expect_log(TYPE_TAG_PARITY, set, 1, line, 1'b0, "store after a tag error in copy 2");
    clear_errors();

    // Tag error in copy 2, then a store to another line of the set
    set = 8'h23;
    line = line_at(16'h502, set);
    preload(0, line, 1, 3);
    inject_bits(tag_path(2), set, tag_flip(3, 11));
    cycles(2);
    snoop_queue.push_back(line_at(16'h503, set));
    wait_quiet();
    fetch_expect(0, line, 0, "store to the set after a tag error in copy 2");
    expect_counters(1, 0, 0, 0, "store to the set after a tag error in copy 2");
    expect_log(TYPE_TAG_PARITY, set, 3, line_at(16'h503, set), 1'b0,
               "store to the set after a tag error in copy 2");
    clear_errors();

    // Tag error in a locked way: the locked line stays
    set = 8'h24;
    line = line_at(16'h504, set);
    preload(0, line, 1, 0);
    reg_write(REG_LOCK, 32'h1);
    inject_bits(tag_path(set & 1), set, tag_flip(0, 9));
    cycles(2);
    fetch_expect(0, line, 1, "tag error in a locked way");
    for (int index = 0; index < 6; index++) begin
      fetch_expect(1, line_at(16'h510 + index, set), 0, "other lines of a set with a locked way");
    end
    fetch_expect(2, line, 1, "locked line after a tag error");
    expect_counters(1, 0, 0, 0, "tag error in a locked way");
    expect_log(TYPE_TAG_PARITY, set, 0, line, 1'b0, "tag error in a locked way");
    reg_write(REG_LOCK, 32'h0);
    clear_errors();

    // One upset in a locked way read by two ports in consecutive cycles:
    // both wait for the one repair, nothing is hard, and the line stays
    set = 8'h2c;
    line = line_at(16'h50d, set);
    preload(0, line, 1, 3);
    reg_write(REG_LOCK, 32'h8);
    inject_bits(tag_path(set & 1), set, tag_flip(3, 7));
    cycles(2);
    @(posedge clk);
    fetch(0, line);
    @(posedge clk);
    fetch(1, line);
    wait_quiet();
    if (reads_of(line) != 1) begin
      fail("upset in a locked way read twice: the line was read again");
    end
    expect_counters(1, 0, 0, 0, "upset in a locked way read twice");
    expect_log(TYPE_TAG_PARITY, set, 3, line, 1'b0, "upset in a locked way read twice");
    fetch_expect(2, line, 1, "locked line after a repair");
    reg_write(REG_LOCK, 32'h0);
    clear_errors();

    // A second lookup of the set granted at each edge around the repair of
    // a bad lane: nothing waits for ever, and no second error is counted
    for (int offset = 0; offset <= 12; offset++) begin
      set = 8'hc0 + offset;
      first = line_at(16'h550, set);
      second = line_at(16'h551, set);
      preload(0, first, 1, 1);
      preload(1, second, 1, 2);
      inject_bits(tag_path(set & 1), set, tag_flip(1, 8));
      for (int step = 0; step <= 14; step++) begin
        @(posedge clk);
        if (step == 0) begin
          fetch(0, first);
        end
        if (step == offset) begin
          fetch(1, offset[0] ? first : second);
        end
      end
      wait_quiet();
      expect_counters(1, 0, 0, 0, $sformatf("second lookup beside a repair, offset %0d", offset));
      fetch_expect(2, first, 1, $sformatf("repaired line, offset %0d", offset));
      clear_errors();
    end

    // An install into the set and way of a pending repair, swept from before
    // the repair's copy 2 read to after its write. Only way 2 is allowed, so
    // the held fill must take the way whose lane is being repaired.
    for (int offset = -4; offset <= 8; offset++) begin
      int unsigned reads;
      set = 8'hb0 + offset + 4;
      first = line_at(16'h560, set);
      second = line_at(16'h561, set);
      preload(0, first, 1, 2);
      reg_write(REG_LOCK, 32'hb);
      inject_bits(tag_path(set & 1), set, tag_flip(2, 4));
      axi_hold[second] = 1'b1;
      reads = reads_of(second);
      fetch(1, second);
      while (reads_of(second) == reads) begin
        @(posedge clk);
      end
      cycles(4);
      for (int step = -5; step <= 10; step++) begin
        @(posedge clk);
        if (step == 0) begin
          fetch(0, first);
        end
        if (step == offset) begin
          axi_hold[second] = 1'b0;
        end
      end
      wait_quiet();
      reg_write(REG_LOCK, 32'h0);
      fetch_expect(2, first, -1, $sformatf("repair against an install, offset %0d", offset));
      fetch_expect(3, second, -1, $sformatf("repair against an install, offset %0d", offset));
      cycles(16);
      clear_errors();
    end

    // Stuck tag bit: the repair does not hold, the way is dropped, and the
    // other ways of the set still hit
    set = 8'h25;
    for (int way = 0; way < 4; way++) begin
      preload(way, line_at(16'h520 + way, set), 1, way);
    end
    line = line_at(16'h521, set);
    mask = tag_flip(1, 2);
    inject_stuck(tag_path(set & 1), set, mask, tag_of(line)[2] ? 64'h0 : mask);
    cycles(2);
    fetch_expect(0, line, -1, "stuck tag bit");
    expect_counters(2, 0, 0, 0, "stuck tag bit");
    expect_log(TYPE_TAG_PARITY, set, 1, line, 1'b1, "stuck tag bit");
    for (int way = 0; way < 4; way++) begin
      if (way != 1) begin
        fetch_expect(1, line_at(16'h520 + way, set), 1, "other ways beside a stuck tag bit");
      end
    end
    inject_stuck("", 0, '0, '0);
    cycles(2);
    clear_errors();

    // Data error: the line is refetched into its way
    set = 8'h26;
    line = line_at(16'h506, set);
    preload(0, line, 1, 2);
    inject_bits(data_path(set & 1, 0), data_address(line, 2), 64'h1 << 17);
    cycles(2);
    fetch_expect(0, line, 0, "data error");
    expect_counters(0, 1, 0, 0, "data error");
    expect_log(TYPE_DATA_PARITY, set, 2, line, 1'b0, "data error");
    fetch_expect(1, line, 1, "after a data error");
    clear_errors();

    // Data error in the upper half, on the byte parity bit
    set = 8'h2a;
    line = line_at(16'h50b, set);
    preload(0, line, 1, 1);
    inject_bits(companion_path(set & 1, 1), data_address(line, 1), 64'h1 << 6);
    cycles(2);
    fetch_expect(0, line, 0, "byte parity bit error");
    expect_counters(0, 1, 0, 0, "byte parity bit error");
    expect_log(TYPE_DATA_PARITY, set, 1, line, 1'b0, "byte parity bit error");
    clear_errors();

    // Predecode error
    set = 8'h27;
    line = line_at(16'h507, set);
    preload(0, line, 1, 3);
    inject_bits(companion_path(set & 1, 1), data_address(line, 3), 64'h1 << 9);
    cycles(2);
    fetch_expect(0, line, 0, "predecode error");
    expect_counters(0, 1, 0, 0, "predecode error");
    expect_log(TYPE_PREDECODE, set, 3, line, 1'b0, "predecode error");
    fetch_expect(1, line, 1, "after a predecode error");
    clear_errors();

    // Data and predecode errors in a locked way: refetched into the same way
    set = 8'h28;
    line = line_at(16'h508, set);
    preload(0, line, 1, 1);
    reg_write(REG_LOCK, 32'h2);
    inject_bits(data_path(set & 1, 1), data_address(line, 1), 64'h1 << 40);
    cycles(2);
    fetch_expect(0, line, 0, "data error in a locked way");
    for (int index = 0; index < 6; index++) begin
      fetch_expect(1, line_at(16'h530 + index, set), 0, "other lines of a set with a locked way");
    end
    fetch_expect(2, line, 1, "locked line after a data error");
    inject_bits(companion_path(set & 1, 0), data_address(line, 1), 64'h1 << 12);
    cycles(2);
    fetch_expect(3, line, 0, "predecode error in a locked way");
    for (int index = 0; index < 6; index++) begin
      fetch_expect(1, line_at(16'h540 + index, set), 0, "other lines of a set with a locked way");
    end
    fetch_expect(2, line, 1, "locked line after a predecode error");
    expect_counters(0, 2, 0, 0, "errors in a locked way");
    expect_log(TYPE_DATA_PARITY, set, 1, line, 1'b1, "errors in a locked way");
    reg_write(REG_LOCK, 32'h0);
    clear_errors();

    // Two ways with one tag: counted as a tag error, both ways dropped
    set = 8'h29;
    first = line_at(16'h509, set);
    second = line_at(16'h50a, set);
    preload(0, first, 1, 0);
    preload(1, second, 1, 2);
    // The design asserts that a lookup never hits twice, which is the fault
    // injected here, so assertions are off until the two ways are dropped
    $assertoff;
    inject_bits(tag_path(set & 1), set, tag_retag(2, second, first));
    cycles(2);
    fetch_expect(0, first, 0, "two ways with one tag");
    cycles(4);
    $asserton;
    expect_counters(1, 0, 0, 0, "two ways with one tag");
    expect_log(TYPE_MULTI_HIT, set, 0, first, 1'b0, "two ways with one tag");
    fetch_expect(1, second, 0, "two ways with one tag");
    fetch_expect(2, first, 1, "after two ways with one tag");
    clear_errors();

    // Data errors found by both pipes at one edge: one is logged and the
    // other sets OVERFLOW, and both are counted
    first = line_at(16'h50e, 8'h2e);
    second = line_at(16'h50e, 8'h2f);
    preload(0, first, 2, 0);
    inject_bits(data_path(0, 0), data_address(first, 0), 64'h1 << 21);
    inject_bits(data_path(1, 1), data_address(second, 0), 64'h1 << 50);
    cycles(2);
    @(negedge clk);
    fetch(0, first);
    fetch(1, second);
    wait_quiet();
    expect_counters(0, 2, 0, 0, "data errors at one edge");
    begin
      logic [31:0] info;
      reg_read(REG_ERRLOG_INFO, info);
      if (info[1:0] !== 2'b11 || info[6:4] != TYPE_DATA_PARITY || info[17:16] != 0 ||
          (info[15:8] != 8'h2e && info[15:8] != 8'h2f)) begin
        fail($sformatf("data errors at one edge: ERRLOG_INFO %08h", info));
      end
    end
    clear_errors();

    // Five error sources within a few cycles: a tag error beside a hit and a
    // data error in each pipe, and a snoop that finds a bad lane in copy 2.
    // Each source holds its own error, so every one is counted, and the log
    // keeps one of them with OVERFLOW set.
    begin
      int unsigned hitting [2];
      int unsigned beside [2];
      int unsigned damaged [2];
      int unsigned snooped;
      int unsigned store;
      int unsigned logged [5];
      int          kinds [5];
      int          sets [5];
      int          ways [5];
      logic [31:0] info;
      logic [31:0] address;
      bit          known;

      for (int pipe = 0; pipe < 2; pipe++) begin
        hitting[pipe] = line_at(16'h5b0, 8'h74 + pipe);
        beside[pipe] = line_at(16'h5b1, 8'h74 + pipe);
        damaged[pipe] = line_at(16'h5b2, 8'h78 + pipe);
        preload(0, hitting[pipe], 1, 0);
        preload(1, beside[pipe], 1, 1);
        preload(2, damaged[pipe], 1, 3);
      end
      snooped = line_at(16'h5b3, 8'h76);
      store = line_at(16'h5b4, 8'h76);
      preload(3, snooped, 1, 2);
      for (int pipe = 0; pipe < 2; pipe++) begin
        inject_bits(tag_path(pipe), 8'h74 + pipe, tag_flip(1, 3 + pipe));
        inject_bits(data_path(pipe, pipe), data_address(damaged[pipe], 3), 64'h1 << (9 + 30 * pipe));
      end
      inject_bits(tag_path(2), 8'h76, tag_flip(2, 6));
      cycles(2);

      @(negedge clk);
      fetch(0, hitting[0]);
      fetch(1, hitting[1]);
      fetch(2, damaged[0]);
      fetch(3, damaged[1]);
      snoop_queue.push_back(store);
      wait_quiet();
      expect_counters(3, 2, 0, 0, "five error sources at once");

      // Candidates for the log entry
      for (int pipe = 0; pipe < 2; pipe++) begin
        logged[pipe] = hitting[pipe];
        kinds[pipe] = TYPE_TAG_PARITY;
        sets[pipe] = 8'h74 + pipe;
        ways[pipe] = 1;
        logged[2 + pipe] = damaged[pipe];
        kinds[2 + pipe] = TYPE_DATA_PARITY;
        sets[2 + pipe] = 8'h78 + pipe;
        ways[2 + pipe] = 3;
      end
      logged[4] = store;
      kinds[4] = TYPE_TAG_PARITY;
      sets[4] = 8'h76;
      ways[4] = 2;
      reg_read(REG_ERRLOG_INFO, info);
      reg_read(REG_ERRLOG_ADDR, address);
      known = 1'b0;
      for (int index = 0; index < 5; index++) begin
        if (info[6:4] == kinds[index] && info[15:8] == sets[index] && info[17:16] == ways[index] &&
            address == {logged[index][27:0], 4'h0}) begin
          known = 1'b1;
        end
      end
      if (info[1:0] !== 2'b11 || !known) begin
        fail($sformatf("five error sources at once: ERRLOG_INFO %08h, ERRLOG_ADDR %08h", info, address));
      end

      // Repaired and refetched lines hit, the snooped way was dropped
      for (int pipe = 0; pipe < 2; pipe++) begin
        fetch_expect(pipe, hitting[pipe], 1, "tag error beside a hit, among five");
        fetch_expect(pipe, beside[pipe], 1, "repaired way, among five");
        fetch_expect(2 + pipe, damaged[pipe], 1, "refetched line, among five");
      end
      fetch_expect(3, snooped, 0, "way with a bad lane in copy 2, among five");
      expect_counters(3, 2, 0, 0, "five error sources, after");
      clear_errors();
    end

    // Errors under load: a data error on a line that every port fetches
    set = 8'h2b;
    line = line_at(16'h50c, set);
    preload(0, line, 1, 0);
    inject_bits(data_path(set & 1, 0), data_address(line, 0), 64'h1 << 3);
    cycles(2);
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 3; index++) begin
        fetch(port, line);
      end
    end
    wait_quiet();
    reg_read(REG_ERR_DATA, count);
    if (count < 1) begin
      fail("data error under load was not counted");
    end
    clear_errors();

    // A data error met by every entry of every port's queue: the line is
    // read again, the request gets good data, and each error counts once
    for (int port = 0; port < PORTS; port++) begin
      for (int entry = 0; entry < queue_depth; entry++) begin
        set = 8'h40 + 10 * port + entry;
        line = line_at(16'h580 + entry, set);
        fetch_expect((port + 1) % PORTS, line, 0, "data error in a queue entry, warm");
        inject_bits(data_path(set & 1, entry % 2), data_address(line, 0), 64'h1 << ((7 * entry + port) % 64));
        cycles(2);
        fetch_expect(port, line, 0, $sformatf("data error in entry %0d of port %0d", entry, port));
        cycles(16);
      end
    end
    expect_counters(0, PORTS * queue_depth, 0, 0, "data errors in every queue entry");
    expect_log(TYPE_DATA_PARITY, 8'h40, 0, line_at(16'h580, 8'h40), 1'b1, "data errors in every queue entry");
    clear_errors();

    // A data error whose read fails, in each way of one set of each pipe:
    // the request gets rsp_error, the way stays invalid, and the next
    // request reads the line into the same way
    for (int pipe = 0; pipe < 2; pipe++) begin
      int unsigned ways [4];
      set = 8'h6a + pipe;
      for (int way = 0; way < 4; way++) begin
        ways[way] = line_at(16'h590 + way, set);
        fetch_expect(way, ways[way], 0, "failed refetch, filling the set");
      end
      for (int way = 0; way < 4; way++) begin
        int unsigned reads;
        inject_bits(data_path(set & 1, way % 2), data_address(ways[way], way), 64'h1 << (11 * way + 5));
        axi_transient_error[ways[way]] = pipe[0] ? 2'b11 : 2'b10;
        cycles(2);
        fetch_wait(way, ways[way], reads);
        if (reads != 1 || !last_error[way]) begin
          fail($sformatf("failed refetch in way %0d: %0d reads, rsp_error %b", way, reads, last_error[way]));
        end
        cycles(16);
        fetch_expect(way, ways[way], 0, $sformatf("line after a failed refetch in way %0d", way));
        for (int other = 0; other < 4; other++) begin
          fetch_expect((way + 1) % PORTS, ways[other], 1, $sformatf("set after a failed refetch in way %0d", way));
        end
        cycles(16);
      end
    end
    expect_counters(0, 8, 0, 8, "failed refetches");
    clear_errors();

    // Both tag copies bad in one lane: the way cannot be repaired, so it is
    // invalidated and the line is read again
    for (int pipe = 0; pipe < 2; pipe++) begin
      set = 8'h6c + pipe;
      line = line_at(16'h5a0, set);
      preload(0, line, 1, 2);
      inject_bits(tag_path(set & 1), set, tag_flip(2, 4 + pipe));
      inject_bits(tag_path(2), set, tag_flip(2, 9 + pipe));
      cycles(2);
      fetch_expect(pipe, line, 0, "tag errors in both copies");
      expect_counters(2, 0, 0, 0, "tag errors in both copies");
      expect_log(TYPE_TAG_PARITY, set, 2, line, 1'b1, "tag errors in both copies");
      fetch_expect(pipe + 2, line, 1, "line read again after tag errors in both copies");
      clear_errors();
    end

    // A data error while every miss slot is in use: four misses hold the
    // fill buffers and four more wait in the miss queue. The refetch is
    // replayed without a count, takes a slot once one is free, and the
    // locked line is read again into its way.
    set = 8'h7a;
    line = line_at(16'h5c0, set);
    preload(0, line, 1, 2);
    reg_write(REG_LOCK, 32'h4);
    for (int index = 0; index < 9; index++) begin
      held[index] = line_at(16'h5c1 + index, 8'h90 + index);
      axi_hold[held[index]] = 1'b1;
    end
    for (int index = 0; index < 8; index++) begin
      fetch(1 + index % 3, held[index]);
    end
    while (axi_outstanding < 4) begin
      @(posedge clk);
    end
    cycles(30);
    fetch(1, held[8]);
    inject_bits(data_path(set & 1, 1), data_address(line, 2), 64'h1 << 29);
    cycles(2);
    delivered_before = delivered[0];
    reads_before = reads_of(line);
    fetch(0, line);
    cycles(200);
    if (delivered[0] != delivered_before || reads_of(line) != reads_before) begin
      fail("refetch with every miss slot busy: delivered or read before a slot was free");
    end
    expect_counters(0, 0, 0, 0, "refetch with every miss slot busy");
    for (int index = 0; index < 9; index++) begin
      axi_hold[held[index]] = 1'b0;
      cycles(20);
    end
    wait_delivered(0, delivered_before + 1);
    wait_quiet();
    if (reads_of(line) != reads_before + 1) begin
      fail($sformatf("refetch with every miss slot busy: line read %0d times", reads_of(line) - reads_before));
    end
    expect_counters(0, 1, 0, 0, "refetch after every miss slot was busy");
    expect_log(TYPE_DATA_PARITY, set, 2, line, 1'b0, "refetch after every miss slot was busy");
    fetch_expect(2, line, 1, "line refetched after every miss slot was busy");
    for (int index = 0; index < 6; index++) begin
      fetch_expect(3, line_at(16'h5d0 + index, set), 0, "other lines of a set with a locked way");
    end
    fetch_expect(2, line, 1, "locked line refetched after every miss slot was busy");
    reg_write(REG_LOCK, 32'h0);
    clear_errors();

    // Replacement state sits in flip-flops, so no error is expected there
    expect_counters(0, 0, 0, 0, "parity, end");
  endtask

  // ---------------------------------------------------------------------------
  // axi_error: SLVERR and DECERR returns
  // ---------------------------------------------------------------------------
  function automatic int unsigned error_line(bit decerr, int unsigned index);
    return (window_base << 23) | (32'h7f << 16) | (decerr << 15) | index;
  endfunction

  task automatic test_axi_error();
    int unsigned line;
    int unsigned reads;
    logic [31:0] count;

    // Lines that always fail are never allocated. Errors at least 16 cycles
    // apart are counted exactly.
    for (int port = 0; port < PORTS; port++) begin
      line = error_line(port[0], 8'h10 + port);
      fetch_expect(port, line, 0, "AXI error line");
      cycles(16);
      fetch_expect(port, line, 0, "AXI error line again");
      cycles(16);
      if (!last_error[port]) begin
        fail($sformatf("port %0d: no rsp_error for an AXI error", port));
      end
    end
    expect_counters(0, 0, 0, 8, "AXI errors");
    line = error_line(0, 8'h10);
    expect_log(TYPE_AXI, line & 8'hff, 0, line, 1'b1, "AXI errors");
    clear_errors();

    // One failed read, then a good one
    for (int index = 0; index < 4; index++) begin
      line = line_at(16'h5a0, 8'h30 + index);
      axi_transient_error[line] = index[0] ? 2'b11 : 2'b10;
      fetch_wait(index, line, reads);
      if (!last_error[index]) begin
        fail($sformatf("port %0d: no rsp_error after a failed read", index));
      end
      cycles(16);
      fetch_expect(index, line, 0, "after a failed read");
      if (last_error[index]) begin
        fail($sformatf("port %0d: rsp_error after a good read", index));
      end
      fetch_expect(index, line, 1, "after a failed read");
    end
    expect_counters(0, 0, 0, 4, "failed reads");
    line = line_at(16'h5a0, 8'h30);
    expect_log(TYPE_AXI, line & 8'hff, 0, line, 1'b1, "failed reads");
    clear_errors();

    // Every port waits on one failing read
    line = line_at(16'h5a1, 8'h40);
    axi_hold[line] = 1'b1;
    axi_transient_error[line] = 2'b10;
    for (int port = 0; port < PORTS; port++) begin
      fetch(port, line);
    end
    cycles(40);
    axi_hold[line] = 1'b0;
    wait_quiet();
    for (int port = 0; port < PORTS; port++) begin
      if (!last_error[port]) begin
        fail($sformatf("port %0d: no rsp_error for a shared failed read", port));
      end
    end
    expect_counters(0, 0, 0, 1, "shared failed read");
    expect_log(TYPE_AXI, line & 8'hff, 0, line, 1'b0, "shared failed read");
    clear_errors();

    // Stray beats on idle IDs while misses load their read addresses
    axi_stray_percent = 50;
    for (int index = 0; index < 48; index++) begin
      fetch_expect(index % 4, line_at(16'h5a8, 8'h50 + index), 0, "miss beside stray beats");
    end
    axi_stray_percent = 0;
    expect_counters(0, 0, 0, 0, "stray beats");

    // Random traffic with failing lines and stray beats mixed in. Errors
    // closer than 16 cycles may be lost from the count.
    for (int port = 0; port < PORTS; port++) begin
      pool_first[port] = line_at(16'h5b0, 64 * port);
      pool_lines[port] = 300;
    end
    jump_percent = 25;
    error_percent = 15;
    outside_percent = 5;
    axi_latency_min = 2;
    axi_latency_max = 30;
    axi_stray_percent = 3;
    reads = axi_error_reads;
    random_traffic(90, 90);
    cycles(4000);
    stop_traffic();
    axi_stray_percent = 0;
    reg_read(REG_ERR_AXI, count);
    if (count == 0 || count > axi_error_reads - reads) begin
      fail($sformatf("AXI errors under load: ERR_AXI %0d for %0d failed reads", count, axi_error_reads - reads));
    end
    expect_counters(0, 0, 0, -1, "AXI errors under load");
  endtask

  // ---------------------------------------------------------------------------
  // preload: descriptors, locking, resident lines and refetches
  // ---------------------------------------------------------------------------
  // Start a walk of one descriptor without waiting for it
  task automatic start_walk(int index, int unsigned line, int way);
    reg_write(desc_addr(index), {line[27:0], 4'h0});
    reg_write(desc_ctrl(index), 32'h8000_0000 | (way << 16) | 1);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_WALK);
  endtask

  // Wait for the walker, then disable every descriptor
  task automatic wait_walker();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) begin
      fail("preload walker still busy");
    end
    for (int index = 0; index < 8; index++) begin
      reg_write(desc_ctrl(index), 32'h0);
    end
    wait_quiet();
  endtask

  task automatic test_preload();
    int unsigned line;
    int unsigned other;
    int unsigned reads;
    int unsigned held [4];
    logic [31:0] status;
    int set;

    // Two regions into ways 0 and 1, locked, then the sets are thrashed
    reg_write(desc_addr(0), {line_at(16'h600, 8'h00), 4'h0});
    reg_write(desc_ctrl(0), 32'h8000_0000 | (0 << 16) | 20);
    reg_write(desc_addr(3), {line_at(16'h601, 8'h10), 4'h0});
    reg_write(desc_ctrl(3), 32'h8000_0000 | (1 << 16) | 20);
    reg_write(REG_LOCK, 32'h3);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_WALK);
    do begin
      reg_read(REG_STATUS, status);
    end while (status[0]);
    wait_quiet();
    reg_write(desc_ctrl(0), 32'h0);
    reg_write(desc_ctrl(3), 32'h0);
    for (int index = 0; index < 20; index++) begin
      if (reads_of(line_at(16'h600, index)) != 1 || reads_of(line_at(16'h601, 8'h10 + index)) != 1) begin
        fail($sformatf("preload: line %0d of a region not read once", index));
      end
    end
    for (int set_index = 0; set_index < 8'h24; set_index++) begin
      for (int index = 0; index < 5; index++) begin
        fetch(1 + index % 3, line_at(16'h610 + index, set_index));
      end
    end
    wait_quiet();
    for (int index = 0; index < 20; index++) begin
      fetch_expect(0, line_at(16'h600, index), 1, "preloaded and locked");
      fetch_expect(0, line_at(16'h601, 8'h10 + index), 1, "preloaded and locked");
    end
    reg_write(REG_LOCK, 32'h0);

    // Lines outside the window are skipped
    preload(1, make_line(window_base + 1, 16'h622, 8'h00), 3, 0);
    if (reads_of(make_line(window_base + 1, 16'h622, 8'h00)) != 0) begin
      fail("preload: a line outside the window was walked");
    end

    // A count above 256 acts as 256; a disabled descriptor reads nothing
    reg_write(desc_addr(5), {line_at(16'h620, 8'h00), 4'h0});
    reg_write(desc_ctrl(5), 32'h8000_0000 | (2 << 16) | 300);
    reg_write(desc_addr(6), {line_at(16'h621, 8'h00), 4'h0});
    reg_write(desc_ctrl(6), (3 << 16) | 5);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_WALK);
    do begin
      reg_read(REG_STATUS, status);
    end while (status[0]);
    wait_quiet();
    reg_write(desc_ctrl(5), 32'h0);
    if (reads_of(line_at(16'h620, 8'h00) + 255) != 1 || reads_of(line_at(16'h620, 8'h00) + 256) != 0) begin
      fail("preload: a count of 300 did not act as 256");
    end
    if (reads_of(line_at(16'h621, 8'h00)) != 0) begin
      fail("preload: a disabled descriptor was walked");
    end

    // A resident line preloaded into another way leaves one copy
    set = 8'h40;
    line = line_at(16'h630, set);
    fetch_expect(0, line, 0, "resident line");
    for (int way = 0; way < 4; way++) begin
      preload(1, line, 1, way);
      fetch_expect(1, line, 1, "resident line preloaded again");
    end
    expect_counters(0, 0, 0, 0, "resident lines");

    // All ways locked: a further line of the set is never allocated
    set = 8'h41;
    for (int way = 0; way < 4; way++) begin
      preload(way, line_at(16'h640 + way, set), 1, way);
    end
    reg_write(REG_LOCK, 32'hf);
    for (int index = 0; index < 3; index++) begin
      fetch_expect(index, line_at(16'h648, set), 0, "set with every way locked");
    end
    for (int way = 0; way < 4; way++) begin
      fetch_expect(3, line_at(16'h640 + way, set), 1, "set with every way locked");
    end
    reg_write(REG_LOCK, 32'h0);

    // LOCK change and walker start while a refetch is bound to the way
    set = 8'h43;
    line = line_at(16'h650, set);
    other = line_at(16'h651, set);
    preload(0, line, 1, 2);
    inject_bits(data_path(set & 1, 0), data_address(line, 2), 64'h1 << 33);
    axi_hold[line] = 1'b1;
    reads = reads_of(line);
    fetch(0, line);
    while (reads_of(line) == reads) begin
      @(posedge clk);
    end
    reg_write(REG_LOCK, 32'h4);
    reg_write(desc_addr(2), {other[27:0], 4'h0});
    reg_write(desc_ctrl(2), 32'h8000_0000 | (2 << 16) | 1);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_WALK);
    while (reads_of(other) == 0) begin
      @(posedge clk);
    end
    cycles(60);
    axi_hold[line] = 1'b0;
    wait_quiet();
    reg_write(desc_ctrl(2), 32'h0);
    fetch_expect(1, other, 1, "line preloaded during a refetch");
    fetch_expect(2, line, -1, "line refetched during a preload");
    fetch_expect(3, other, 1, "line preloaded during a refetch");
    expect_counters(0, 1, 0, 0, "refetch and preload");
    reg_write(REG_LOCK, 32'h0);
    clear_errors();

    // Walker busy while its read is held
    line = line_at(16'h660, 8'h50);
    axi_hold[line] = 1'b1;
    reg_write(desc_addr(7), {line[27:0], 4'h0});
    reg_write(desc_ctrl(7), 32'h8000_0000 | (1 << 16) | 1);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_WALK);
    reg_expect(REG_STATUS, 32'h1, "walker waiting on its read", 32'h1);
    reg_write(desc_addr(6), {line_at(16'h661, 8'h50), 4'h0});
    reg_write(desc_ctrl(6), 32'h8000_0000 | (1 << 16) | 2);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_WALK);
    axi_hold[line] = 1'b0;
    wait_quiet();
    reg_expect(REG_STATUS, 32'h0, "walker done", 32'h3);
    reg_write(desc_ctrl(7), 32'h0);
    reg_write(desc_ctrl(6), 32'h0);
    fetch_expect(0, line, 1, "walked line");
    if (reads_of(line_at(16'h661, 8'h50)) != 0) begin
      fail("preload: a WALK write during a walk started another walk");
    end

    // Preload beside random traffic, into a locked way
    for (int port = 0; port < PORTS; port++) begin
      pool_first[port] = line_at(16'h670, 0);
      pool_lines[port] = 700;
    end
    jump_percent = 20;
    snoop_percent = 2;
    random_traffic(90, 80);
    reg_write(REG_LOCK, 32'h8);
    reg_write(desc_addr(4), {line_at(16'h680, 8'h00), 4'h0});
    reg_write(desc_ctrl(4), 32'h8000_0000 | (3 << 16) | 40);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_WALK);
    do begin
      reg_read(REG_STATUS, status);
    end while (status[0]);
    reg_write(desc_ctrl(4), 32'h0);
    cycles(2000);
    stop_traffic();
    for (int index = 0; index < 40; index++) begin
      fetch_expect(0, line_at(16'h680, index), 1, "preloaded beside traffic");
    end
    reg_write(REG_LOCK, 32'h0);
    expect_counters(0, 0, 0, 0, "preload");

    // A resident line walked into way 3 while a miss of another line of the
    // set, whose read was issued before the walk, refills the line's old
    // way 0. That way was installed again after the walker's lookup, so the
    // walker's install must leave the new line in it.
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
    set = 8'h58;
    line = line_at(16'h6c0, set);
    other = line_at(16'h6c1, set);
    fetch_expect(0, line, 0, "walker line, resident in way 0");
    reg_write(REG_LOCK, 32'he);
    axi_hold[line] = 1'b1;
    axi_hold[other] = 1'b1;
    fetch(1, other);
    while (reads_of(other) == 0) begin
      @(posedge clk);
    end
    start_walk(0, line, 3);
    while (reads_of(line) < 2) begin
      @(posedge clk);
    end
    axi_hold[other] = 1'b0;
    cycles(40);
    axi_hold[line] = 1'b0;
    wait_walker();
    fetch_expect(2, other, 1, "line installed in the old way of a walker line");
    fetch_expect(2, line, 1, "walker line moved from way 0 to way 3");
    expect_counters(0, 0, 0, 0, "walker line moved beside an install");
    reg_write(REG_LOCK, 32'h0);
    clear_errors();

    // The same walk while every fill buffer is busy. A miss of another line
    // of the set reserves way 0 after the walker's lookup and is flushed
    // while it waits in the miss queue, so way 0 keeps the walker line and
    // the walker's install must remove it: one copy, no multiple hit.
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
    set = 8'h5a;
    line = line_at(16'h6c2, set);
    other = line_at(16'h6c3, set);
    fetch_expect(0, line, 0, "walker line, resident in way 0");
    reg_write(REG_LOCK, 32'he);
    for (int index = 0; index < 4; index++) begin
      held[index] = line_at(16'h6c4, 8'he0 + index);
      axi_hold[held[index]] = 1'b1;
      fetch(2 + index % 2, held[index]);
    end
    while (axi_outstanding < 4) begin
      @(posedge clk);
    end
    start_walk(0, line, 3);
    cycles(30);
    fetch(1, other);
    cycles(15);
    flush_port(1);
    for (int index = 0; index < 4; index++) begin
      axi_hold[held[index]] = 1'b0;
    end
    wait_walker();
    if (reads_of(other) != 0) begin
      fail("walker beside a flushed miss: the flushed miss was read");
    end
    // A second copy would stop the run at the design's one-hit assertion,
    // so the ports judge it here instead
    $assertoff;
    fetch_expect(2, line, 1, "walker line after a flushed miss of its old way");
    cycles(4);
    $asserton;
    expect_counters(0, 0, 0, 0, "walker line beside a flushed miss of its old way");
    reg_write(REG_LOCK, 32'h0);
    clear_errors();

    // Demand misses of a line from two ports placed at each step around a
    // walk of the same line into locked way 3, the line resident in way 0
    // in odd trials. The line ends in way 3 alone with its data.
    reg_write(REG_LOCK, 32'h8);
    for (int trial = 0; trial < 16; trial++) begin
      set = 8'h5c + trial;
      line = line_at(16'h6d0 + trial, set);
      if (trial % 2 == 1) begin
        fetch_expect(0, line, 0, "walker line, resident in another way");
      end
      fork
        start_walk(0, line, 3);
        begin
          cycles(6 * trial);
          fetch(1, line);
          fetch(2, line);
        end
      join
      wait_walker();
      fetch_expect(3, line, 1, $sformatf("walker line beside demand misses, trial %0d", trial));
      for (int index = 0; index < 6; index++) begin
        fetch_expect(1, line_at(16'h6e0 + index, set), 0, "other lines of a set with a locked way");
      end
      fetch_expect(3, line, 1, $sformatf("walker line in its locked way, trial %0d", trial));
    end
    reg_write(REG_LOCK, 32'h0);
    expect_counters(0, 0, 0, 0, "walker lines beside demand misses");
  endtask

  // ---------------------------------------------------------------------------
  // model_cases: traces of the refill model that no other run repeats
  // ---------------------------------------------------------------------------
  // Cycles with snoop_ready low outside reset. snoop_ready is low for one
  // cycle for each install slot, including one abandoned after it lowered
  // snoop_ready, and each repair (Instruction cache interface, section 4), so
  // with no tag error this counts install slots.
  int unsigned copy2_accesses = 0;
  longint unsigned copy2_cycles [$];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && snoop_ready === 1'b0) begin
      copy2_accesses++;
      copy2_cycles.push_back(cycle);
    end
  end

  // Port events of one line: its request accepted on port 1, its read
  // address accepted, and the last response of port 1
  int unsigned     watched_line = 0;
  longint unsigned watched_request = 0;
  longint unsigned watched_read = 0;
  longint unsigned watched_response = 0;

  always @(posedge clk) begin
    if (req_valid[1] === 1'b1 && req_ready[1] === 1'b1 && req_addr[1][31:4] == watched_line[27:0]) begin
      watched_request = cycle;
    end
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && axi_araddr[31:4] == watched_line[27:0]) begin
      watched_read = cycle;
    end
    if (rsp_valid[1] === 1'b1 && rsp_ready[1] === 1'b1) begin
      watched_response = cycle;
    end
  end

  // Cycles from `start` of `count` such accesses from the `first` on
  function automatic string cycles_after(int unsigned first, int unsigned count, longint unsigned start);
    string text;
    text = "";
    for (int index = first; index < first + count && index < copy2_cycles.size(); index++) begin
      text = {text, $sformatf(" %0d", copy2_cycles[index] - start)};
    end
    return text;
  endfunction

  task automatic test_model_cases();
    int unsigned line;
    int unsigned other;
    int unsigned reads;
    logic [31:0] count;
    logic [31:0] status;
    int polls;
    int set;

    // Refill model, CE-6 without the flush (RESERVATION_CANCELS_CLEAR): the
    // walker's lookup finds the line in way 0 and takes a fill of way 3 with
    // a clear of way 0. A miss of another line of the set then reserves way
    // 0. The walker installs first, while the miss still reads, and its clear
    // must remove way 0: one copy, no multiple hit.
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
    set = 8'h60;
    line = line_at(16'h710, set);
    other = line_at(16'h711, set);
    fetch_expect(0, line, 0, "walker line, resident in way 0");
    reg_write(REG_LOCK, 32'he);
    axi_hold[line] = 1'b1;
    axi_hold[other] = 1'b1;
    start_walk(0, line, 3);
    while (reads_of(line) < 2) begin
      @(posedge clk);
    end
    fetch(1, other);
    while (reads_of(other) == 0) begin
      @(posedge clk);
    end
    axi_hold[line] = 1'b0;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) begin
      fail("model case CE-6: preload walker still busy");
    end
    cycles(8);
    // A second copy would stop the run at the design's one-hit assertion,
    // so the ports judge it here instead
    $assertoff;
    fetch_expect(2, line, 1, "walker line beside a held miss of its old way");
    cycles(4);
    $asserton;
    axi_hold[other] = 1'b0;
    wait_walker();
    fetch_expect(3, other, 1, "line installed in the old way of a walker line");
    fetch_expect(3, line, 1, "walker line in its locked way");
    expect_counters(0, 0, 0, 0, "walker line beside a held miss of its old way");
    reg_write(REG_LOCK, 32'h0);
    clear_errors();

    // Refill model, INSTALL_CHECK_AT_STAGE_5 (the hand-off of the install
    // check): line O in locked way 3 with a data error, and a walk of line N
    // of the set into way 3 whose read is held. N's read is released and O
    // is requested at each edge from 0 to 12 after the release. By the
    // Instruction cache specification, section 7.4, at most one of the
    // walker fill and O's refetch installs into way 3: the refetch takes the
    // way from the walker fill if it reserves it before the walker's install
    // slot is committed, and only delivers O if way 3 was installed after its
    // lookup. A lookup after N's install misses O, which is then installed in
    // another way. The ports show which: each install lowers snoop_ready for
    // one cycle, a refetch counts ERR_DATA, and the one install of a refetch
    // that took the way follows O's read. When the refetch reserved the way
    // is not seen at the ports, so a walker fill dropped after a late
    // reservation would pass as one that lost the way in time.
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
    reg_write(REG_LOCK, 32'h8);
    axi_arready_percent = 100;
    axi_rvalid_percent = 100;
    for (int offset = 0; offset <= 12; offset++) begin
      int unsigned target;
      int unsigned reads_other;
      int unsigned first_access;
      int unsigned first_cycle;
      int unsigned installs;
      longint unsigned released;
      longint unsigned events [3];
      bit line_hit;
      string outcome;
      set = 8'h70 + offset;
      line = line_at(16'h720, set);
      other = line_at(16'h721, set);
      watched_line = other;
      preload(0, other, 1, 3);
      inject_bits(data_path(set & 1, 0), data_address(other, 3), 64'h1 << (5 * offset + 2));
      cycles(2);
      axi_hold[line] = 1'b1;
      start_walk(0, line, 3);
      while (reads_of(line) == 0) begin
        @(posedge clk);
      end
      cycles(axi_latency_max + 8);
      reads_other = reads_of(other);
      target = delivered[1] + 1;
      first_access = copy2_accesses;
      first_cycle = copy2_cycles.size();
      @(posedge clk);
      released = cycle;
      axi_hold[line] = 1'b0;
      cycles(offset);
      fetch(1, other);
      wait_delivered(1, target);
      if (!last_error[1] && last_data[1] !== line_data(other, version_of(other))) begin
        fail($sformatf("model case hand-off, offset %0d: line %07h delivered old data", offset, other));
      end
      wait_walker();
      installs = copy2_accesses - first_access;
      events[0] = watched_request - released;
      events[1] = watched_read - released;
      events[2] = watched_response - released;
      reads_other = reads_of(other) - reads_other;
      reg_read(REG_ERR_DATA, count);
      if (reads_other != 1) begin
        fail($sformatf("model case hand-off, offset %0d: line %07h read %0d times, expected once",
                       offset, other, reads_other));
      end
      if (count > 1) begin
        fail($sformatf("model case hand-off, offset %0d: ERR_DATA %0d, expected 0 or 1", offset, count));
      end
      if (installs != ((count == 0) ? 2 : 1)) begin
        fail($sformatf({"model case hand-off, offset %0d: snoop_ready low in %0d cycles (at%s after the ",
                        "release), expected %0d: %s"}, offset, installs,
                       cycles_after(first_cycle, installs, released), (count == 0) ? 2 : 1,
                       (count == 0) ? "N and O installed" : "one of the walker fill and the refetch installs"));
      end
      fetch_wait(2, line, reads);
      line_hit = (reads == 0);
      if (!last_error[2] && last_data[2] !== line_data(line, version_of(line))) begin
        fail($sformatf("model case hand-off, offset %0d: line %07h delivered old data", offset, line));
      end
      if (count == 0) begin
        outcome = "O missed after N's install";
        if (!line_hit) begin
          fail($sformatf("model case hand-off, offset %0d: walked line %07h was read again, expected a hit",
                         offset, line));
        end
        fetch_expect(3, other, 1, $sformatf("line missed after the walker's install, offset %0d", offset));
      end else if (line_hit) begin
        outcome = "refetch only delivered O";
        fetch_expect(3, other, 0, $sformatf("line refetched after the walker's install, offset %0d", offset));
      end else begin
        outcome = (installs == 1) ? "walker fill lost its install to the refetch"
                                  : "N installed, then O installed over it";
        if (installs == 1 && copy2_cycles[first_cycle] <= released + events[1]) begin
          fail($sformatf({"model case hand-off, offset %0d: walked line %07h missed, and the one install ",
                          "(snoop_ready low at %0d after the release) came before O's read at %0d"},
                         offset, line, copy2_cycles[first_cycle] - released, events[1]));
        end
        fetch_expect(3, other, 1, $sformatf("line refetched before the walker's install, offset %0d", offset));
      end
      $display("%s", $sformatf({"model_cases: hand-off offset %0d, %s, ERR_DATA %0d; after the release ",
                                "O was requested at %0d, read at %0d and delivered at %0d, snoop_ready ",
                                "low at%s"}, offset, outcome, count, events[0], events[1], events[2],
                               cycles_after(first_cycle, installs, released)));
      fetch_expect(3, line, 1, $sformatf("walked line after the hand-off, offset %0d", offset));
      expect_counters(0, count, 0, 0, $sformatf("model case hand-off, offset %0d", offset));
      clear_errors();
    end

    // The same hand-off with every other miss slot busy. Six misses of other
    // sets are held, so that O's refetch takes the last free miss slot and
    // gets no fill buffer until they are released. O is requested at each
    // edge from 4 before to 6 after the release of N's read, in a set of each
    // pipe. O's lookup reads the tags 2 edges after its request and reserves
    // way 3 at edge 6. N's second beat is taken at edge B and registered in
    // the refill engine at B+1, where its slot becomes Ready. The offer
    // register holds the slot from B+2, and the idle sequencer commits N's
    // install slot at B+3, its slot edge -1. By the Instruction cache
    // specification, sections 7.2 and 7.4, a lookup after N's tag write at
    // slot edge 1 misses O. A refetch whose lookup came before it takes way 3
    // if it reserves the way before the commit, so that N gets no install
    // slot, or at the commit edge itself, so that N's slot is committed and
    // then abandoned. Otherwise it only delivers O, so that N stays in way 3.
    // Until the held misses are released only N's slot can lower snoop_ready,
    // and by the Instruction cache interface, section 4, an abandoned install
    // slot lowers it at slot edge 0 all the same. When O's tags are read at
    // slot edge 1 itself both outcomes are allowed.
    for (int trial = 0; trial < 22; trial++) begin
      int offset;
      int unsigned target;
      int unsigned reads_other;
      int unsigned first_access;
      int unsigned first_cycle;
      int unsigned early;
      int unsigned expect_early;
      int unsigned installs;
      int unsigned held [6];
      int polls;
      int expect_refetch;
      int expect_line;
      int expect_other;
      longint unsigned released;
      longint unsigned request;
      longint unsigned commit;
      longint unsigned tag_read;
      longint unsigned tag_write;
      longint unsigned reserve;
      bit line_hit;
      bit other_hit;
      string line_seen;
      string other_seen;
      string what;
      string outcome;
      string timing;
      offset = trial / 2 - 4;
      set = 8'h80 + trial;
      line = line_at(16'h730, set);
      other = line_at(16'h731, set);
      watched_line = other;
      what = $sformatf("hand-off with the other slots busy, pipe %0d offset %0d", set & 1, offset);
      preload(0, other, 1, 3);
      inject_bits(data_path(set & 1, 0), data_address(other, 3), 64'h1 << ((7 * trial + 3) % 64));
      cycles(2);
      axi_hold[line] = 1'b1;
      start_walk(0, line, 3);
      while (reads_of(line) == 0) begin
        @(posedge clk);
      end

      // Misses held in the other slots
      for (int index = 0; index < 6; index++) begin
        held[index] = line_at(16'h740 + trial, 8'hc0 + index);
        axi_hold[held[index]] = 1'b1;
        fetch(2 + index % 2, held[index]);
      end
      while (axi_outstanding < 4) begin
        @(posedge clk);
      end
      cycles(axi_latency_max + 8);
      reads_other = reads_of(other);
      target = delivered[1] + 1;
      first_access = copy2_accesses;
      first_cycle = copy2_cycles.size();

      // Release of N and request of O
      fork
        begin
          cycles(4);
          released = cycle;
          axi_hold[line] = 1'b0;
        end
        begin
          cycles(4 + offset);
          fetch(1, other);
        end
      join
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[0] && polls < 400);
      if (status[0]) begin
        fail($sformatf("%s: preload walker still busy", what));
      end
      cycles(16);
      early = copy2_accesses - first_access;
      request = watched_request;
      commit = axi_last_done[line] + 3;
      tag_read = request + 2;
      tag_write = commit + 2;
      reserve = request + 6;
      timing = $sformatf("request at %0d, commit at %0d", longint'(request) - longint'(released),
                         longint'(commit) - longint'(released));

      // N's slot: none when O took way 3 before the commit
      expect_early = (reserve >= commit) ? 1 : 0;
      if (early != expect_early) begin
        fail($sformatf("%s: snoop_ready low in %0d cycles before the held misses, expected %0d (%s)",
                       what, early, expect_early, timing));
      end else if (early == 1 && copy2_cycles[first_cycle] != commit + 1) begin
        fail($sformatf("%s: snoop_ready low at %0d after the release, expected %0d (%s)", what,
                       longint'(copy2_cycles[first_cycle]) - longint'(released),
                       longint'(commit + 1) - longint'(released), timing));
      end

      // Release of the held misses
      for (int index = 0; index < 6; index++) begin
        axi_hold[held[index]] = 1'b0;
      end
      wait_delivered(1, target);
      if (!last_error[1] && last_data[1] !== line_data(other, version_of(other))) begin
        fail($sformatf("%s: line %07h delivered old data", what, other));
      end
      wait_walker();
      installs = copy2_accesses - first_access;
      reads_other = reads_of(other) - reads_other;
      reg_read(REG_ERR_DATA, count);
      if (reads_other != 1) begin
        fail($sformatf("%s: line %07h read %0d times, expected once", what, other, reads_other));
      end

      // Expected outcome: 1 hit, 0 miss, -1 either
      if (tag_read > tag_write) begin
        expect_refetch = 0;
      end else if (tag_read < tag_write) begin
        expect_refetch = 1;
      end else begin
        expect_refetch = -1;
      end
      if (expect_refetch >= 0 && count != expect_refetch) begin
        fail($sformatf("%s: ERR_DATA %0d, expected %0d (%s)", what, count, expect_refetch, timing));
      end
      if (count == 0) begin
        outcome = "O missed after N's install";
        expect_line = 1;
        expect_other = 1;
      end else if (reserve < commit) begin
        outcome = "walker fill lost its install to the refetch";
        expect_line = 0;
        expect_other = 1;
      end else if (reserve == commit) begin
        outcome = "walker install slot abandoned at its commit edge";
        expect_line = 0;
        expect_other = 1;
      end else begin
        outcome = "refetch only delivered O";
        expect_line = 1;
        expect_other = 0;
      end

      // Both lines looked up
      fetch_wait(0, line, reads);
      line_hit = (reads == 0);
      if (!last_error[0] && last_data[0] !== line_data(line, version_of(line))) begin
        fail($sformatf("%s: line %07h delivered old data", what, line));
      end
      if (line_hit && last_latency[0] > LATENCY_LIMIT) begin
        fail($sformatf("%s: walked line %07h hit in %0d cycles", what, line, last_latency[0]));
      end
      fetch_wait(3, other, reads);
      other_hit = (reads == 0);
      if (!last_error[3] && last_data[3] !== line_data(other, version_of(other))) begin
        fail($sformatf("%s: line %07h delivered old data", what, other));
      end
      line_seen = "missed";
      if (line_hit) begin
        line_seen = "hit";
      end
      other_seen = "missed";
      if (other_hit) begin
        other_seen = "hit";
      end
      if ((expect_line >= 0 && line_hit != expect_line) || (expect_other >= 0 && other_hit != expect_other)
          || (line_hit == other_hit && count != 0)) begin
        fail($sformatf("%s, %s (%s): walked line %s, refetched line %s", what, outcome, timing,
                       line_seen, other_seen));
      end

      // Installs: N's slot, the six held misses and O's
      if (installs != early + 6 + ((count == 0 || other_hit) ? 1 : 0)) begin
        fail($sformatf("%s, %s: snoop_ready low in %0d cycles, expected %0d", what, outcome, installs,
                       early + 6 + ((count == 0 || other_hit) ? 1 : 0)));
      end
      $display("model_cases: %s, %s (%s), ERR_DATA %0d, walked line %s, refetched line %s", what, outcome,
               timing, count, line_seen, other_seen);
      expect_counters(0, count, 0, 0, what);
      clear_errors();
    end
    axi_arready_percent = 80;
    axi_rvalid_percent = 85;
    reg_write(REG_LOCK, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // reset: each reset alone, in mid-traffic and in mid-transfer
  // ---------------------------------------------------------------------------
  task automatic clk_reset_pulse(int length);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    cycles(length);
    release_clk_reset();
  endtask

  // Released just after an edge, so that the first edge after the reset
  // already sees requests and a snoop
  task automatic release_clk_reset();
    @(posedge clk);
    #(clk_period_ns * 0.1);
    rst_n = 1'b1;
    window_base = 0;
    if (recent_lines.size() > 0) begin
      snoop_queue.push_back(recent_lines[0]);
    end
  endtask

  task automatic apb_reset_pulse(int length);
    @(posedge pclk);
    #7.0;
    prst_n = 1'b0;
    repeat (length) @(posedge pclk);
    #1.0;
    prst_n = 1'b1;
  endtask

  task automatic test_reset();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    int unsigned line;
    realtime fall_time;
    realtime done_time;

    reg_write(REG_LOCK, 32'h5);
    reg_write(desc_addr(1), 32'h0001_2340);
    reg_write(desc_ctrl(1), 32'h0001_0007);

    for (int port = 0; port < PORTS; port++) begin
      pool_first[port] = line_at(16'h800 + port, 0);
      pool_lines[port] = 400;
    end
    jump_percent = 15;
    snoop_percent = 5;
    flush_per_mille = 1;
    axi_latency_min = 2;
    axi_latency_max = 40;
    random_traffic(85, 90);
    cycles(1200);

    // clk reset alone, with APB accesses during it
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    // Refused by the bridge itself, with no wait state
    u_apb.write(REG_LOCK, 32'ha, slverr);
    check_refused(slverr, REG_LOCK, "write during rst_n");
    u_apb.read(REG_CTRL, data, slverr);
    check_refused(slverr, REG_CTRL, "read during rst_n");
    if (data !== 32'h0) begin
      fail($sformatf("APB read during rst_n returned %08h", data));
    end
    release_clk_reset();
    cycles(1500);
    stop_traffic();
    reg_expect(REG_LOCK, 32'h0, "LOCK after rst_n");
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after rst_n");
    reg_expect(desc_addr(1), 32'h0, "DESC1_ADDR after rst_n");
    reg_expect(desc_ctrl(1), 32'h0, "DESC1_CTRL after rst_n");
    expect_counters(0, 0, 0, 0, "after rst_n");

    // clk reset in the middle of an APB write or read, at several points
    for (int variant = 0; variant < 8; variant++) begin
      reg_write(REG_LOCK, 32'h0);
      fork
        begin
          if (variant < 4) begin
            u_apb.write(REG_LOCK, 32'h3, slverr);
          end else begin
            u_apb.read(REG_LOCK, data, slverr);
          end
          done_time = $realtime;
        end
        begin
          @(posedge pclk);
          repeat (variant % 4) @(posedge clk);
          #(clk_period_ns * 0.4);
          rst_n = 1'b0;
          fall_time = $realtime;
          cycles(12);
          release_clk_reset();
        end
      join
      // rst_n falls before the edge that takes the access, so the bridge
      // sends it before its view of rst_n is asserted and the clk domain
      // answers it with an error, with the usual wait states; the task
      // returns one falling pclk edge after pready
      if (done_time > fall_time + 8.5 * 40.13) begin
        fail($sformatf("APB access ended %0.1f ns after rst_n fell (variant %0d)",
                       done_time - fall_time, variant));
      end
      if (!slverr || (variant >= 4 && data !== 32'h0)) begin
        fail($sformatf("APB access cut by rst_n answered pslverr %b, data %08h (variant %0d)",
                       slverr, data, variant));
      end
      cycles(150);
      reg_expect(REG_LOCK, 32'h0, $sformatf("LOCK after rst_n cut a transfer (variant %0d)", variant));
      reg_write(REG_LOCK, 32'h9);
      reg_expect(REG_LOCK, 32'h9, $sformatf("LOCK write after rst_n (variant %0d)", variant));
      cycles(40);
      reg_expect(REG_LOCK, 32'h9, $sformatf("LOCK holds after rst_n (variant %0d)", variant));
    end
    reg_write(REG_LOCK, 32'h6);
    reg_write(desc_addr(1), 32'h0004_5670);

    // APB reset alone, in the middle of transfers, with fetch traffic. In the
    // first variants the master is reset too and drops its transfer; in the
    // others it holds the transfer, which the bridge then performs normally.
    random_traffic(85, 90);
    snoop_percent = 5;
    for (int variant = 0; variant < 6; variant++) begin
      logic [31:0] value;
      value = 32'h000a_bc00 + (variant << 4);
      u_apb.hold_in_reset = variant >= 3;
      fork
        begin
          u_apb.transfer(1'b1, desc_addr(2), value, data, slverr, aborted);
        end
        begin
          repeat (variant % 3) @(posedge pclk);
          #3.0;
          prst_n = 1'b0;
          repeat (3) @(posedge pclk);
          #1.0;
          prst_n = 1'b1;
        end
      join
      u_apb.hold_in_reset = 1'b0;
      if (variant >= 3) begin
        if (aborted || slverr) begin
          fail($sformatf("APB write held through prst_n not performed (variant %0d)", variant));
        end
        reg_expect(desc_addr(2), value, $sformatf("write held through prst_n (variant %0d)", variant));
      end else begin
        // First access in the first pclk cycle after the reset
        reg_expect(REG_CTRL, CTRL_ENABLE, $sformatf("CTRL after prst_n (variant %0d)", variant));
      end
      reg_expect(REG_LOCK, 32'h6, $sformatf("LOCK after prst_n (variant %0d)", variant));
      reg_expect(desc_addr(1), 32'h0004_5670, $sformatf("DESC1_ADDR after prst_n (variant %0d)", variant));
      reg_expect(REG_CTRL, CTRL_ENABLE, $sformatf("CTRL after prst_n (variant %0d)", variant));
      cycles(100);
    end
    cycles(500);
    stop_traffic();

    // A cached line misses after a clk reset, and an APB access whose access
    // phase starts right after the reset is either refused or performed
    line = line_at(16'h820, 8'h31);
    fetch_expect(0, line, 0, "before rst_n");
    fetch_expect(0, line, 1, "before rst_n");
    reg_write(REG_LOCK, 32'h0);
    @(posedge pclk);
    #2.0;
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    window_base = 0;
    u_apb.write(REG_LOCK, 32'hc, slverr);
    reg_expect(REG_LOCK, slverr ? 32'h0 : 32'hc, "LOCK written right after rst_n");
    fetch_expect(1, line, 0, "cached line after rst_n");

    // Both resets, then the first access on every interface
    @(negedge clk);
    prst_n = 1'b0;
    rst_n = 1'b0;
    cycles(10);
    release_clk_reset();
    repeat (4) @(posedge pclk);
    #1.0;
    prst_n = 1'b1;
    reg_expect(REG_LOCK, 32'h0, "LOCK after both resets");
    for (int port = 0; port < PORTS; port++) begin
      fetch_expect(port, line_at(16'h810, port), 0, "fetch after both resets");
    end
    expect_counters(0, 0, 0, -1, "reset");
  endtask

  // ---------------------------------------------------------------------------
  // apb: register access, counters, error log and status
  // ---------------------------------------------------------------------------
  task automatic check_refused(bit slverr, logic [11:0] address, string what);
    if (!slverr) begin
      fail($sformatf("APB %s of %03h not refused", what, address));
    end
    if (u_apb.wait_states != 0) begin
      fail($sformatf("APB %s of %03h refused after %0d wait states", what, address, u_apb.wait_states));
    end
  endtask

  // Transfers back to back, psel held high from the first to the last
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          slverr;
    int unsigned wait_states;
    realtime     access_edge;
  } apb_item_t;

  apb_item_t   apb_items [$];
  logic [31:0] apb_expected [logic [11:0]];

  function automatic bit apb_mapped(logic [11:0] address);
    return address[1:0] == 2'b00
        && (address <= REG_LOCK || (address >= REG_DESC && address <= REG_ERRLOG_ADDR));
  endfunction

  // Register contents after a write of `data`
  function automatic logic [31:0] apb_written(logic [11:0] address, logic [31:0] data, logic [31:0] old);
    logic [31:0] value;
    value = old;
    if (address == REG_LOCK) begin
      value = data & 32'hf;
    end else if (address >= REG_DESC && address < REG_ERR_TAG && !address[2]) begin
      value = data & 32'hffff_fff0;
    end else if (address >= REG_DESC && address < REG_ERR_TAG) begin
      value = data & 32'h8003_01ff;
      if (value[8:0] > 9'd256) begin
        value[8:0] = 9'd256;
      end
    end else if (address >= REG_ERR_TAG && address <= REG_ERR_AXI) begin
      value = '0;
    end else if (address == REG_ERRLOG_INFO) begin
      value = old & ~32'h3;
    end
    return value;
  endfunction

  // Expected contents: read now, or the reset values
  task automatic apb_expect_current();
    logic [31:0] data;
    apb_expected.delete();
    for (logic [11:0] address = REG_CTRL; address <= REG_ERRLOG_ADDR; address += 4) begin
      if (apb_mapped(address)) begin
        reg_read(address, data);
        apb_expected[address] = data;
      end
    end
  endtask

  function automatic void apb_expect_reset();
    apb_expected.delete();
    for (logic [11:0] address = REG_CTRL; address <= REG_ERRLOG_ADDR; address += 4) begin
      if (apb_mapped(address)) begin
        apb_expected[address] = (address == REG_CTRL) ? CTRL_ENABLE : 32'h0;
      end
    end
  endfunction

  // Random reads and writes. CTRL and WINDOW are only read, because their
  // writes start commands. Half of the reads take the address of the write
  // before them.
  function automatic void apb_random_items(int count);
    logic [11:0] written;
    apb_item_t item;
    apb_items.delete();
    written = REG_LOCK;
    for (int index = 0; index < count; index++) begin
      item = '{default: '0};
      item.write = 1'($urandom_range(1));
      case ($urandom_range(9))
        0: item.address = REG_LOCK;
        1: item.address = REG_STATUS;
        2: item.address = 12'h010 + 12'(4 * $urandom_range(3));
        3: item.address = 12'h078 + 12'(4 * $urandom_range(1));
        4: item.address = 12'(1 + $urandom_range(2)) | (12'($urandom_range(63)) << 6);
        5: item.address = REG_ERR_TAG + 12'(4 * $urandom_range(5));
        default: item.address = REG_DESC + 12'(4 * $urandom_range(15));
      endcase
      if (!item.write && $urandom_range(1) == 0) begin
        item.address = written;
      end
      if (!item.write && $urandom_range(9) == 0) begin
        item.address = ($urandom_range(1) == 0) ? REG_CTRL : REG_WINDOW;
      end
      item.data = $urandom;
      if (item.write) begin
        written = item.address;
      end
      apb_items.push_back(item);
    end
  endfunction

  task automatic apb_back_to_back();
    bit aborted;
    foreach (apb_items[index]) begin
      u_apb.transfer(apb_items[index].write, apb_items[index].address, apb_items[index].data,
                     apb_items[index].read_data, apb_items[index].slverr, aborted,
                     index < apb_items.size() - 1);
      apb_items[index].wait_states = u_apb.wait_states;
      apb_items[index].access_edge = u_apb.access_edge;
      if (aborted) begin
        fail($sformatf("APB back-to-back transfer %0d to %03h aborted", index, apb_items[index].address));
      end
    end
  endtask

  // Scoreboard of the transfers. An access phase that begins at or before
  // refused_until must be refused (pslverr, no wait state, no effect), one
  // from performed_from on must be performed, and one between may be either.
  task automatic apb_score(realtime refused_until, realtime performed_from, string what);
    apb_item_t item;
    bit refused;
    int unsigned refusals;
    int unsigned wait_min;
    int unsigned wait_max;
    int unsigned reads;
    refusals = 0;
    reads = 0;
    wait_min = '1;
    wait_max = 0;
    foreach (apb_items[index]) begin
      item = apb_items[index];
      refused = item.wait_states == 0 && item.slverr;
      if (item.access_edge <= refused_until && !refused) begin
        fail($sformatf("%s, transfer %0d: %s of %03h not refused (pslverr %b, %0d wait states)", what, index,
                       item.write ? "write" : "read", item.address, item.slverr, item.wait_states));
        continue;
      end
      if (item.access_edge >= performed_from && refused && apb_mapped(item.address)) begin
        fail($sformatf("%s, transfer %0d: %s of %03h refused", what, index,
                       item.write ? "write" : "read", item.address));
        continue;
      end
      if (item.read_data !== 32'h0 && (refused || item.write || !apb_mapped(item.address))) begin
        fail($sformatf("%s, transfer %0d: %s of %03h returned %08h", what, index,
                       item.write ? "write" : "read", item.address, item.read_data));
      end
      if (refused) begin
        refusals++;
        continue;
      end
      if (item.wait_states < wait_min) begin
        wait_min = item.wait_states;
      end
      if (item.wait_states > wait_max) begin
        wait_max = item.wait_states;
      end
      if (!item.write) begin
        reads++;
      end
      if (!apb_mapped(item.address)) begin
        if (!item.slverr) begin
          fail($sformatf("%s, transfer %0d: %s of unmapped %03h without pslverr", what, index,
                         item.write ? "write" : "read", item.address));
        end
      end else if (item.slverr) begin
        fail($sformatf("%s, transfer %0d: %s of %03h answered pslverr after %0d wait states", what, index,
                       item.write ? "write" : "read", item.address, item.wait_states));
      end else if (item.write) begin
        apb_expected[item.address] = apb_written(item.address, item.data, apb_expected[item.address]);
      end else begin
        if (item.read_data !== apb_expected[item.address]) begin
          fail($sformatf("%s, transfer %0d: read of %03h gave %08h, expected %08h", what, index,
                         item.address, item.read_data, apb_expected[item.address]));
        end
      end
    end
    if (wait_max == 0) begin
      $display("apb: %s, %0d transfers, %0d refused without wait states", what, apb_items.size(), refusals);
    end else begin
      $display("%s", $sformatf({"apb: %s, %0d transfers, %0d refused without wait states, %0d performed ",
                                "with %0d to %0d wait states, %0d reads checked"}, what, apb_items.size(),
                               refusals, apb_items.size() - refusals, wait_min, wait_max, reads));
    end
  endtask

  // Every register against its expected contents, with single transfers
  task automatic apb_expect_all(string what);
    foreach (apb_expected[address]) begin
      reg_expect(address, apb_expected[address], $sformatf("%s, register %03h", what, address));
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    bit slverr;
    int unsigned line;
    logic [11:0] unmapped [10];
    logic [31:0] count;
    realtime refused_until;
    realtime performed_from;

    // Reset values
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset value");
    reg_expect(REG_WINDOW, 32'h0, "WINDOW reset value");
    reg_expect(REG_LOCK, 32'h0, "LOCK reset value");
    for (int index = 0; index < 8; index++) begin
      reg_expect(desc_addr(index), 32'h0, "DESC_ADDR reset value");
      reg_expect(desc_ctrl(index), 32'h0, "DESC_CTRL reset value");
    end
    expect_counters(0, 0, 0, 0, "counter reset values");
    reg_expect(REG_ERRLOG_INFO, 32'h0, "ERRLOG_INFO reset value");
    reg_expect(REG_ERRLOG_ADDR, 32'h0, "ERRLOG_ADDR reset value");

    // Writable bits
    reg_write(REG_LOCK, 32'hffff_fff5);
    reg_expect(REG_LOCK, 32'h5, "LOCK mask");
    reg_write(REG_LOCK, 32'h0000_000a);
    reg_expect(REG_LOCK, 32'ha, "LOCK");
    reg_write(REG_LOCK, 32'h0);
    reg_write(REG_WINDOW, 32'hffff_ffff);
    reg_expect(REG_WINDOW, 32'hf800_0000, "WINDOW mask");
    reg_write(REG_WINDOW, 32'h5000_0000);
    reg_expect(REG_WINDOW, 32'h5000_0000, "WINDOW");
    reg_write(REG_WINDOW, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL cleared");
    reg_write(REG_CTRL, 32'hffff_fff9);
    reg_expect(REG_CTRL, 32'h1, "CTRL mask");
    for (int index = 0; index < 8; index++) begin
      reg_write(desc_addr(index), 32'h1234_5678 ^ (index << 24) ^ (index << 4));
      reg_write(desc_ctrl(index), 32'h7ffc_fe00 | (index << 16) | (index * 37));
    end
    for (int index = 0; index < 8; index++) begin
      reg_expect(desc_addr(index), (32'h1234_5678 ^ (index << 24) ^ (index << 4)) & 32'hffff_fff0,
                 $sformatf("DESC%0d_ADDR", index));
      // LINES above 256 is stored as 256
      reg_expect(desc_ctrl(index), ((index & 3) << 16) | ((index * 37) > 256 ? 256 : index * 37),
                 $sformatf("DESC%0d_CTRL", index));
      reg_write(desc_addr(index), 32'hffff_ffff);
      reg_write(desc_ctrl(index), 32'h8003_01ff);
      reg_expect(desc_addr(index), 32'hffff_fff0, $sformatf("DESC%0d_ADDR mask", index));
      reg_expect(desc_ctrl(index), 32'h8003_0100, $sformatf("DESC%0d_CTRL mask", index));
      reg_write(desc_addr(index), 32'h0);
      reg_write(desc_ctrl(index), 32'h0);
    end

    // Writes to read-only registers are ignored without an error. Offsets
    // outside the map, unaligned ones included, answer pslverr, read 0 and
    // change nothing.
    u_apb.write(REG_STATUS, 32'hffff_ffff, slverr);
    if (slverr) begin
      fail("APB write to STATUS answered pslverr");
    end
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    u_apb.write(REG_ERRLOG_ADDR, 32'hffff_ffff, slverr);
    if (slverr) begin
      fail("APB write to ERRLOG_ADDR answered pslverr");
    end
    reg_expect(REG_ERRLOG_ADDR, 32'h0, "ERRLOG_ADDR after a write");
    unmapped = '{12'h010, 12'h01c, 12'h078, 12'h07c, 12'h100, 12'hffc, 12'h001, 12'h002, 12'h00d, 12'h063};
    foreach (unmapped[index]) begin
      u_apb.write(unmapped[index], 32'hffff_ffff, slverr);
      if (!slverr) begin
        fail($sformatf("APB write to unmapped %03h without pslverr", unmapped[index]));
      end
      u_apb.read(unmapped[index], data, slverr);
      if (!slverr || data !== 32'h0) begin
        fail($sformatf("APB read of unmapped %03h: %08h, pslverr %b", unmapped[index], data, slverr));
      end
    end
    reg_expect(REG_CTRL, 32'h1, "CTRL after unmapped writes");
    reg_expect(REG_LOCK, 32'h0, "LOCK after unmapped writes");
    reg_expect(REG_WINDOW, 32'h0, "WINDOW after unmapped writes");
    expect_counters(0, 0, 0, 0, "counters after unmapped writes");

    // AXI error count, log and overflow
    line = error_line(1'b0, 8'h20);
    fetch_expect(0, line, 0, "AXI error for the log");
    expect_counters(0, 0, 0, 1, "one AXI error");
    expect_log(TYPE_AXI, line & 8'hff, 0, line, 1'b0, "one AXI error");
    reg_expect(REG_STATUS, 32'h4, "STATUS with a logged error", 32'h4);
    for (int index = 1; index < 5; index++) begin
      cycles(16);
      fetch_expect(index % 4, error_line(1'b1, 8'h20 + index), 0, "AXI error for the counter");
    end
    expect_counters(0, 0, 0, 5, "five AXI errors");
    expect_log(TYPE_AXI, line & 8'hff, 0, line, 1'b1, "five AXI errors");
    reg_write(REG_ERR_AXI, 32'h1234);
    expect_counters(0, 0, 0, 0, "AXI count cleared");
    reg_write(REG_ERRLOG_INFO, 32'h0000_0001);
    reg_expect(REG_ERRLOG_INFO, (TYPE_AXI << 4) | ((line & 8'hff) << 8), "log cleared, fields kept");
    reg_expect(REG_ERRLOG_ADDR, {line[27:0], 4'h0}, "log address kept after the clear");
    reg_expect(REG_STATUS, 32'h0, "STATUS with the log cleared", 32'h4);
    line = error_line(1'b1, 8'h30);
    fetch_expect(1, line, 0, "AXI error after clearing");
    expect_log(TYPE_AXI, line & 8'hff, 0, line, 1'b0, "AXI error after clearing");
    expect_counters(0, 0, 0, 1, "AXI error after clearing");
    reg_write(REG_ERRLOG_INFO, 32'hffff_ffff);
    reg_expect(REG_ERRLOG_INFO, 32'h0, "log cleared by all ones", 32'h3);
    reg_write(REG_ERR_TAG, 32'hffff_ffff);
    reg_write(REG_ERR_DATA, 32'hffff_ffff);
    reg_write(REG_ERR_REPL, 32'hffff_ffff);
    reg_write(REG_ERR_AXI, 32'hffff_ffff);
    expect_counters(0, 0, 0, 0, "counters cleared by all ones");

    // Fill busy while a miss waits on its read
    line = line_at(16'h900, 8'h11);
    axi_hold[line] = 1'b1;
    fetch(0, line);
    cycles(10);
    reg_expect(REG_STATUS, 32'h2, "STATUS during a fill", 32'h3);
    axi_hold[line] = 1'b0;
    wait_quiet();
    reg_expect(REG_STATUS, 32'h0, "STATUS after a fill", 32'h3);

    // Back to back with psel held high, each access with wait states
    apb_expect_current();
    for (int burst = 0; burst < 4; burst++) begin
      apb_random_items(24);
      apb_back_to_back();
      apb_score(0.0, 0.0, $sformatf("back to back, burst %0d", burst));
    end
    apb_expect_all("after back-to-back transfers");

    // Back to back while rst_n is low, every access refused at once
    @(posedge pclk);
    #7.0;
    rst_n = 1'b0;
    @(posedge pclk);
    apb_random_items(16);
    apb_back_to_back();
    apb_score(1.0e12, 1.0e12, "back to back while rst_n is low");
    release_clk_reset();
    repeat (4) @(posedge pclk);
    apb_expect_reset();
    apb_expect_all("after back-to-back refusals");

    // One burst across the end of rst_n, from the first pclk edge after the
    // bridge's view of rst_n is asserted. The view is released at the third
    // or fourth pclk edge after the rise, and the bridge refuses an access
    // phase that begins at that edge or before it.
    for (int variant = 0; variant < 6; variant++) begin
      @(posedge pclk);
      #7.0;
      rst_n = 1'b0;
      @(posedge pclk);
      apb_expect_reset();
      apb_random_items(20);
      fork
        apb_back_to_back();
        begin
          repeat (2 + variant / 2) @(posedge pclk);
          repeat (variant % 2 + 1) @(posedge clk);
          release_clk_reset();
          repeat (3) @(posedge pclk);
          refused_until = $realtime;
          repeat (2) @(posedge pclk);
          performed_from = $realtime;
        end
      join
      apb_score(refused_until, performed_from,
                $sformatf("back to back across the end of rst_n, variant %0d", variant));
      apb_expect_all($sformatf("after back-to-back transfers across the end of rst_n, variant %0d", variant));
    end
  endtask

  // ---------------------------------------------------------------------------
  // config: WINDOW change, INVALIDATE and ENABLE
  // ---------------------------------------------------------------------------
  task automatic test_config();
    int unsigned cached [16];
    int unsigned flying [4];
    int unsigned line;
    logic [31:0] status;

    // Lines cached and fills in flight when WINDOW moves
    for (int index = 0; index < 16; index++) begin
      cached[index] = line_at(16'ha00, 8'h10 + index);
      fetch(0, cached[index]);
    end
    wait_quiet();
    for (int index = 0; index < 4; index++) begin
      flying[index] = line_at(16'ha01, 8'h10 + index);
      axi_hold[flying[index]] = 1'b1;
      fetch(1 + index % 3, flying[index]);
    end
    cycles(30);
    reg_write(REG_WINDOW, 32'h0800_0000);
    window_base = 1;
    for (int index = 0; index < 4; index++) begin
      axi_hold[flying[index]] = 1'b0;
    end
    wait_quiet();
    for (int index = 0; index < 16; index++) begin
      // Same tag bits and set in the new window: a different line
      fetch_expect(0, make_line(1, 16'ha00, 8'h10 + index), 0, "new window, aliasing tag");
      fetch_expect(1, make_line(1, 16'ha00, 8'h10 + index), 1, "new window, second fetch");
      fetch_expect(2, cached[index], 0, "old window line, outside");
      fetch_expect(2, cached[index], 0, "old window line, outside, again");
    end
    for (int index = 0; index < 4; index++) begin
      fetch_expect(3, flying[index], 0, "line in flight at the WINDOW write");
      fetch_expect(3, make_line(1, 16'ha01, 8'h10 + index), 0, "new window after a fill in flight");
      fetch_expect(3, make_line(1, 16'ha01, 8'h10 + index), 1, "new window after a fill in flight");
    end

    // WINDOW write beside random traffic
    for (int port = 0; port < PORTS; port++) begin
      pool_first[port] = make_line(1, 16'ha10, 0);
      pool_lines[port] = 500;
    end
    jump_percent = 20;
    outside_percent = 10;
    random_traffic(90, 90);
    cycles(800);
    reg_write(REG_WINDOW, 32'h0800_0000);
    cycles(800);
    stop_traffic();

    // INVALIDATE drops every line, locked ones too
    preload(0, make_line(1, 16'ha20, 8'h30), 4, 1);
    reg_write(REG_LOCK, 32'h2);
    for (int index = 0; index < 8; index++) begin
      fetch_expect(0, make_line(1, 16'ha21, 8'h30 + index), 0, "before INVALIDATE");
    end
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after INVALIDATE");
    cycles(10);
    for (int index = 0; index < 8; index++) begin
      fetch_expect(0, make_line(1, 16'ha21, 8'h30 + index), 0, "after INVALIDATE");
    end
    for (int index = 0; index < 4; index++) begin
      fetch_expect(1, make_line(1, 16'ha20, 8'h30 + index), 0, "locked line after INVALIDATE");
    end
    reg_write(REG_LOCK, 32'h0);

    // INVALIDATE with a read in flight: delivered, not installed
    line = make_line(1, 16'ha22, 8'h3c);
    axi_hold[line] = 1'b1;
    fetch(2, line);
    while (reads_of(line) == 0) begin
      @(posedge clk);
    end
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
    axi_hold[line] = 1'b0;
    wait_quiet();
    fetch_expect(3, line, 0, "read in flight at INVALIDATE");
    fetch_expect(3, line, 1, "read in flight at INVALIDATE");

    // INVALIDATE against the installs of two held reads, one in each pipe,
    // released at every cycle across the write: neither line stays cached
    axi_rvalid_percent = 100;
    for (int offset = 0; offset < 25; offset++) begin
      int unsigned held [2];
      for (int pipe = 0; pipe < 2; pipe++) begin
        held[pipe] = line_at(16'ha60 + offset, 8'h3e + pipe);
        axi_hold[held[pipe]] = 1'b1;
        fetch(pipe, held[pipe]);
      end
      while (reads_of(held[0]) == 0 || reads_of(held[1]) == 0) begin
        @(posedge clk);
      end
      cycles(4);
      @(posedge pclk);
      fork
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
        begin
          cycles(offset);
          axi_hold[held[0]] = 1'b0;
          axi_hold[held[1]] = 1'b0;
        end
      join
      wait_quiet();
      for (int pipe = 0; pipe < 2; pipe++) begin
        fetch_expect(2 + pipe, held[pipe], 0, $sformatf("install against INVALIDATE, offset %0d", offset));
      end
    end
    axi_rvalid_percent = 85;

    // INVALIDATE and WINDOW writes against the install of one held read in
    // pipe 1, released at each cycle from before the write to after it.
    // Every write starts two pclk cycles after a pclk edge in the middle of a
    // clk cycle, and the read is due before its release, so the write takes
    // effect at the same distance from the release in every trial and the
    // sweep leaves no cycle out. The line was being read at the write, so it
    // must not stay cached.
    axi_rvalid_percent = 100;
    axi_latency_min = 1;
    axi_latency_max = 1;
    for (int trial = 0; trial < 48; trial++) begin
      int unsigned held;
      string       what;
      held = line_at(16'hac0 + trial, 8'h3b);
      what = trial[0] ? "WINDOW" : "INVALIDATE";
      axi_hold[held] = 1'b1;
      fetch(1, held);
      while (reads_of(held) == 0) begin
        @(posedge clk);
      end
      cycles(4);
      pclk_mid_cycle();
      fork
        begin
          repeat (2) @(posedge pclk);
          if (trial[0]) begin
            reg_write(REG_WINDOW, window_base << 27);
          end else begin
            reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
          end
        end
        begin
          cycles(trial / 2);
          axi_hold[held] = 1'b0;
        end
      join
      wait_quiet();
      fetch_expect(3, held, 0, $sformatf("install in pipe 1 against a %s write, offset %0d", what, trial / 2));
    end
    axi_rvalid_percent = 85;
    axi_latency_min = 4;
    axi_latency_max = 30;

    // INVALIDATE beside random traffic
    random_traffic(90, 90);
    cycles(600);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
    cycles(600);
    stop_traffic();

    // WINDOW moved while lookups of lines that alias cached ones, by the same
    // tag bits and set in the other window, are replayed at every cycle,
    // because every miss slot waits on a held read. No request gets the
    // cached line's data.
    for (int trial = 0; trial < 4; trial++) begin
      int unsigned held [8];
      int unsigned other_base;
      other_base = (window_base == 1) ? 2 : 1;
      if (trial == 0) begin
        for (int index = 0; index < 16; index++) begin
          fetch(index % 4, line_at(16'ha50, 8'h60 + index));
        end
        wait_quiet();
      end
      for (int index = 0; index < 8; index++) begin
        held[index] = line_at(16'ha58 + trial, 8'h70 + index);
        axi_hold[held[index]] = 1'b1;
        fetch(index % 4, held[index]);
      end
      while (axi_outstanding < 4) begin
        @(posedge clk);
      end
      cycles(10);
      for (int index = 0; index < 16; index++) begin
        fetch(index % 4, make_line(other_base, 16'ha50, 8'h60 + index));
      end
      cycles(20);
      reg_write(REG_WINDOW, other_base << 27);
      window_base = other_base;
      cycles(10);
      for (int index = 0; index < 8; index++) begin
        axi_hold[held[index]] = 1'b0;
      end
      wait_quiet();
    end

    // ENABLE = 0: every lookup misses and allocates nothing, while the lines
    // already cached stay valid and snoops still remove them
    for (int index = 0; index < 4; index++) begin
      fetch_expect(0, make_line(1, 16'ha30, 8'h40 + index), 0, "before disable");
    end
    reg_write(REG_CTRL, 32'h0);
    cycles(10);
    for (int index = 0; index < 4; index++) begin
      fetch_expect(1, make_line(1, 16'ha31, 8'h40 + index), 0, "disabled");
      fetch_expect(1, make_line(1, 16'ha31, 8'h40 + index), 0, "disabled, again");
      fetch_expect(1, make_line(1, 16'ha30, 8'h40 + index), 0, "cached line while disabled");
    end
    snoop_queue.push_back(make_line(1, 16'ha30, 8'h40));
    wait_quiet();
    preload(0, make_line(1, 16'ha32, 8'h48), 2, 1, 1'b0);
    reg_write(REG_CTRL, CTRL_ENABLE);
    cycles(10);
    fetch_expect(2, make_line(1, 16'ha30, 8'h40), 0, "snooped while disabled");
    for (int index = 1; index < 4; index++) begin
      fetch_expect(2, make_line(1, 16'ha30, 8'h40 + index), 1, "cached before disable");
    end
    fetch_expect(3, make_line(1, 16'ha32, 8'h48), 1, "walked while disabled");
    fetch_expect(3, make_line(1, 16'ha32, 8'h49), 1, "walked while disabled");
    for (int index = 0; index < 4; index++) begin
      fetch_expect(2, make_line(1, 16'ha31, 8'h40 + index), 0, "enabled again");
      fetch_expect(2, make_line(1, 16'ha31, 8'h40 + index), 1, "enabled again");
    end

    // INVALIDATE and WALK together: the walk's lines stay
    reg_write(desc_addr(0), {make_line(1, 16'ha40, 8'h50), 4'h0});
    reg_write(desc_ctrl(0), 32'h8000_0000 | (2 << 16) | 4);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE | CTRL_WALK);
    do begin
      reg_read(REG_STATUS, status);
    end while (status[0]);
    wait_quiet();
    reg_write(desc_ctrl(0), 32'h0);
    for (int index = 0; index < 4; index++) begin
      fetch_expect(3, make_line(1, 16'ha40, 8'h50 + index), 1, "walked after INVALIDATE");
    end

    reg_write(REG_WINDOW, 32'h0);
    window_base = 0;
    expect_counters(0, 0, 0, 0, "config");
  endtask

  // ---------------------------------------------------------------------------
  // replacement: the pseudo-LRU victim of every set
  // ---------------------------------------------------------------------------
  // The bench keeps its own copy of every set's ways and tree. Tree bit 0 set
  // points to ways 2 and 3, bit 1 to way 1 rather than 0, bit 2 to way 3
  // rather than 2; a hit and a victim choice point the tree away from their
  // way. Each port serves the sets whose index bits 2 and 1 equal its number.
  localparam int unsigned NO_LINE = 32'hffff_ffff;

  int unsigned model_line [256][4];
  logic [2:0]  model_tree [256];
  logic [3:0]  model_lock = 4'h0;

  function automatic void model_clear();
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) begin
        model_line[set][way] = NO_LINE;
      end
      model_tree[set] = 3'b000;
    end
  endfunction

  function automatic void tree_touch(int set, int way);
    model_tree[set][0] = (way < 2);
    if (way < 2) begin
      model_tree[set][1] = (way == 0);
    end else begin
      model_tree[set][2] = (way == 2);
    end
  endfunction

  // Lowest allowed invalid way, else the tree steered round locked ways
  function automatic int tree_victim(int set);
    logic [3:0] allowed;
    bit         right;
    int         way;
    allowed = ~model_lock;
    for (way = 0; way < 4; way++) begin
      if (allowed[way] && model_line[set][way] == NO_LINE) begin
        return way;
      end
    end
    right = model_tree[set][0];
    if (right && !(allowed[2] || allowed[3])) begin
      right = 1'b0;
    end
    if (!right && !(allowed[0] || allowed[1])) begin
      right = 1'b1;
    end
    if (right) begin
      way = model_tree[set][2] ? 3 : 2;
      if (!allowed[way]) begin
        way = 5 - way;
      end
    end else begin
      way = model_tree[set][1] ? 1 : 0;
      if (!allowed[way]) begin
        way = 1 - way;
      end
    end
    return way;
  endfunction

  // One lookup in the copy; returns 1 for a hit
  function automatic bit model_lookup(int unsigned line);
    int set;
    int victim;
    set = set_of_line(line);
    for (int way = 0; way < 4; way++) begin
      if (model_line[set][way] == line) begin
        tree_touch(set, way);
        return 1'b1;
      end
    end
    victim = tree_victim(set);
    tree_touch(set, victim);
    model_line[set][victim] = line;
    return 1'b0;
  endfunction

  function automatic int unsigned tree_line(int unsigned tag, int set);
    return line_at(16'hc00 + tag, set);
  endfunction

  function automatic int port_set(int port, int index, bit descending);
    int set;
    set = ((index >> 1) << 3) | (port << 1) | (index & 1);
    return descending ? 255 - set : set;
  endfunction

  // Requests that must all hit, sent at full rate: the reads they cause are
  // reported line by line
  int unsigned hit_lines [$];

  task automatic expect_all_hit(string what);
    int unsigned reads_before [int unsigned];
    int unsigned total;
    foreach (hit_lines[index]) begin
      reads_before[hit_lines[index]] = reads_of(hit_lines[index]);
    end
    total = axi_total_reads;
    wait_quiet(20000);
    if (axi_total_reads != total) begin
      foreach (hit_lines[index]) begin
        if (reads_of(hit_lines[index]) != reads_before[hit_lines[index]]) begin
          fail($sformatf("%s: line %07h of set %02h missed, expected a hit",
                         what, hit_lines[index], set_of_line(hit_lines[index])));
        end
      end
    end
    hit_lines.delete();
  endtask

  // New lines one at a time on one port
  task automatic miss_stream(int port, int unsigned tag, bit descending, string what);
    int unsigned reads;
    int set;
    for (int index = 0; index < 64; index++) begin
      set = port_set(port, index, descending);
      fetch_wait(port, tree_line(tag, set), reads);
      if (reads != 1) begin
        fail($sformatf("%s: %0d reads of a new line in set %02h", what, reads, set));
      end
    end
  endtask

  // One round: hits steer each set's tree to a chosen victim, one miss per
  // set evicts it, and the three remaining lines must still hit. The misses
  // go one at a time on each port, so that none is replayed and chooses again.
  task automatic replacement_round(int unsigned tag, int victim_of [256], int pointer_of [256],
                                   bit descending, string what);
    int touch_way [256][3];
    int victim_way [256];

    for (int set = 0; set < 256; set++) begin
      touch_way[set][0] = victim_of[set] ^ 1;
      touch_way[set][1] = pointer_of[set];
      touch_way[set][2] = pointer_of[set] ^ 1;
    end
    for (int touch = 0; touch < 3; touch++) begin
      for (int index = 0; index < 64; index++) begin
        for (int port = 0; port < PORTS; port++) begin
          int set;
          int unsigned line;
          set = port_set(port, index, descending);
          line = model_line[set][touch_way[set][touch]];
          void'(model_lookup(line));
          fetch(port, line);
          hit_lines.push_back(line);
        end
      end
    end
    expect_all_hit({what, ", steering hits"});

    for (int set = 0; set < 256; set++) begin
      if (model_lookup(tree_line(tag, set))) begin
        fail($sformatf("%s: the reference holds a line of tag %0d already", what, tag));
      end
      for (int way = 0; way < 4; way++) begin
        if (model_line[set][way] == tree_line(tag, set)) begin
          victim_way[set] = way;
        end
      end
    end
    fork
      miss_stream(0, tag, descending, what);
      miss_stream(1, tag, descending, what);
      miss_stream(2, tag, descending, what);
      miss_stream(3, tag, descending, what);
    join
    wait_quiet();

    for (int touch = 0; touch < 3; touch++) begin
      for (int index = 0; index < 64; index++) begin
        for (int port = 0; port < PORTS; port++) begin
          int set;
          int way;
          int unsigned line;
          set = port_set(port, index, descending);
          way = touch + ((touch >= victim_way[set]) ? 1 : 0);
          line = model_line[set][way];
          if (!model_lookup(line)) begin
            fail($sformatf("%s: the reference lost line %07h", what, line));
          end
          fetch(port, line);
          hit_lines.push_back(line);
        end
      end
    end
    expect_all_hit({what, ", lines beside the victim"});
  endtask

  task automatic test_replacement();
    int victim_of [256];
    int pointer_of [256];
    int unsigned total;

    axi_latency_min = 1;
    axi_latency_max = 3;
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
    cycles(4);
    model_clear();

    // Invalid ways fill from way 0 up: four misses per set
    for (int tag = 0; tag < 4; tag++) begin
      total = axi_total_reads;
      for (int index = 0; index < 64; index++) begin
        for (int port = 0; port < PORTS; port++) begin
          void'(model_lookup(tree_line(tag, port_set(port, index, 1'b0))));
          fetch(port, tree_line(tag, port_set(port, index, 1'b0)));
        end
      end
      wait_quiet(20000);
      if (axi_total_reads - total != 256) begin
        fail($sformatf("replacement: %0d reads to fill way %0d of every set", axi_total_reads - total, tag));
      end
    end

    // Victim in the left half, the right pointer on way 3; then the mirror
    // image with the sets taken in the other order
    for (int set = 0; set < 256; set++) begin
      victim_of[set] = 1;
      pointer_of[set] = 3;
    end
    replacement_round(4, victim_of, pointer_of, 1'b0, "replacement, victim way 1");
    for (int set = 0; set < 256; set++) begin
      victim_of[set] = 2;
      pointer_of[set] = 0;
    end
    replacement_round(5, victim_of, pointer_of, 1'b1, "replacement, victim way 2");

    // Ways 0 and 1 locked while the tree points to them: the victim is the
    // way of the other half that its bit selects
    reg_write(REG_LOCK, 32'h3);
    model_lock = 4'h3;
    for (int set = 0; set < 256; set++) begin
      victim_of[set] = set & 1;
      pointer_of[set] = 2 + ((set >> 1) & 1);
    end
    replacement_round(6, victim_of, pointer_of, 1'b0, "replacement, ways 0 and 1 locked");
    reg_write(REG_LOCK, 32'h0);
    model_lock = 4'h0;

    // After INVALIDATE every line is read again, and an install leaves the
    // other invalid ways invalid. With way 0 locked, the lines of ways 1 to 3
    // are fetched first and go back to their own ways, while way 0 keeps
    // its old tag with good parity. The line of way 0 comes last.
    begin
      int unsigned reads_before [256][4];
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < 4; way++) begin
          reads_before[set][way] = reads_of(model_line[set][way]);
        end
      end
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INVALIDATE);
      cycles(4);
      reg_write(REG_LOCK, 32'h1);
      for (int way = 1; way < 4; way++) begin
        for (int index = 0; index < 64; index++) begin
          for (int port = 0; port < PORTS; port++) begin
            fetch(port, model_line[port_set(port, index, 1'b0)][way]);
          end
        end
      end
      wait_quiet(20000);
      reg_write(REG_LOCK, 32'h0);
      for (int index = 0; index < 64; index++) begin
        for (int port = 0; port < PORTS; port++) begin
          fetch(port, model_line[port_set(port, index, 1'b0)][0]);
        end
      end
      wait_quiet(20000);
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < 4; way++) begin
          if (reads_of(model_line[set][way]) != reads_before[set][way] + 1) begin
            fail($sformatf("replacement: line %07h of set %02h, way %0d, read %0d times after INVALIDATE, expected once",
                           model_line[set][way], set, way, reads_of(model_line[set][way]) - reads_before[set][way]));
          end
        end
      end
    end

    expect_counters(0, 0, 0, 0, "replacement");
  endtask

  // ---------------------------------------------------------------------------
  // Port outputs around a clk reset
  // ---------------------------------------------------------------------------
  // Outputs that take or offer transfers are 0 in reset and at the first two
  // edges after rst_n rises; they are driven again after the second or third.
  // From then on axi_rready is high and snoop_ready is never low twice in a
  // row.
  int unsigned edges_out_of_reset = 0;
  bit          snoop_ready_was_low = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_out_of_reset <= 0;
    end else begin
      edges_out_of_reset <= edges_out_of_reset + 1;
    end
  end

  always @(posedge clk) begin
    logic quiet;
    quiet = axi_arvalid === 1'b0 && axi_rready === 1'b0 && snoop_ready === 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      quiet &= req_ready[port] === 1'b0 && rsp_valid[port] === 1'b0;
    end
    if (cycle > 1 && (rst_n !== 1'b1 || edges_out_of_reset < 2) && !quiet) begin
      fail($sformatf("outputs not 0 at edge %0d after rst_n: arvalid %b rready %b snoop_ready %b req_ready %b%b%b%b rsp_valid %b%b%b%b",
                     rst_n ? edges_out_of_reset + 1 : 0, axi_arvalid, axi_rready, snoop_ready,
                     req_ready[0], req_ready[1], req_ready[2], req_ready[3],
                     rsp_valid[0], rsp_valid[1], rsp_valid[2], rsp_valid[3]));
    end
    if (rst_n === 1'b1 && edges_out_of_reset >= 3 && axi_rready !== 1'b1) begin
      fail("axi_rready low out of reset");
    end
    if (rst_n === 1'b1 && edges_out_of_reset >= 4 && snoop_ready !== 1'b1 && snoop_ready_was_low) begin
      fail("snoop_ready low in two cycles in a row");
    end
    snoop_ready_was_low = snoop_ready !== 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Watchdog and run control
  // ---------------------------------------------------------------------------
  longint unsigned last_progress [PORTS];
  int unsigned     last_delivered [PORTS];

  task automatic finish_run();
    cycles(4);
    macro_pair_report();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > run_limit_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", run_limit_cycles));
      finish_run();
    end
    if (failures >= MESSAGE_LIMIT) begin
      $display("stopped after %0d errors", failures);
      finish_run();
    end
    for (int port = 0; port < PORTS; port++) begin
      if (delivered[port] != last_delivered[port] || pending[port] == 0 || !rst_n) begin
        last_delivered[port] = delivered[port];
        last_progress[port] = cycle;
      end else if (progress_check && cycle - last_progress[port] > 5000) begin
        fail($sformatf("watchdog: port %0d has waited 5000 cycles for a response", port));
        finish_run();
      end
    end
  end

  bit          external_ready = 1'b0;
  bit          external_done = 1'b0;
  int unsigned stray_override = 0;
  bit          stray_forced = 1'b0;

  always @(posedge clk) begin
    if (stray_forced) begin
      axi_stray_percent = stray_override;
    end
  end

  initial begin
    string test;
    int unsigned seed;

    for (int port = 0; port < PORTS; port++) begin
      last_progress[port] = 0;
      last_delivered[port] = 0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("verbose")) begin
      verbose = 1'b1;
    end
    if ($value$plusargs("stray=%d", stray_override)) begin
      stray_forced = 1'b1;
    end
    $timeformat(-9, 1, " ns", 0);
    $display("test %s", test);

    reset_all();
    measure_depth(16'h7000);
    case (test)
      "workload": begin
        test_workload(30000);
      end
      "throughput": begin
        test_throughput();
      end
      "latency": begin
        test_latency();
      end
      "snoop": begin
        test_snoop();
      end
      "parity": begin
        test_parity();
      end
      "axi_error": begin
        test_axi_error();
      end
      "preload": begin
        // The refill model's cases run here too, since the sign-off run
        // list is full
        test_preload();
        test_model_cases();
      end
      "flush": begin
        test_flush();
      end
      "reset": begin
        test_reset();
      end
      "apb": begin
        test_apb();
      end
      "config": begin
        test_config();
      end
      "replacement": begin
        test_replacement();
      end
      "model_cases": begin
        test_model_cases();
      end
      "external": begin
        // Sequences of an enclosing bench, which sets external_done
        external_ready = 1'b1;
        wait (external_done);
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    finish_run();
  end

endmodule
