// -----------------------------------------------------------------------------
// snoop.sv : snoop intake, tag copy 2 and its access schedule
// -----------------------------------------------------------------------------
module snoop
  import icache_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Snoop port
  input  logic                      snoop_valid,
  output logic                      snoop_ready,
  input  logic [LINE_W-1:0]         snoop_addr,

  // Broadcast of the accepted line
  output logic                      broadcast_valid,
  output logic [LINE_W-1:0]         broadcast_line,

  // Reservations of tag copy 2
  input  logic [1:0]                reserve_repair,
  input  logic [1:0]                reserve_install,
  output logic [1:0]                grant_repair,
  output logic [1:0]                grant_install,

  // Sequencer accesses
  input  logic [1:0]                sequencer_read,
  input  logic [1:0]                sequencer_write,
  input  logic [1:0][SET_W-1:0]     sequencer_set,
  input  logic [1:0][ROW_W-1:0]     sequencer_data,
  input  logic [1:0][ROW_W-1:0]     sequencer_mask,
  input  logic [1:0][1:0]           sequencer_way,
  input  logic [1:0][TAG_W-1:0]     sequencer_tag,
  output logic [ROW_W-1:0]          copy2_row,

  // Valid bits
  output logic [SET_W-1:0]          valid_set,
  input  logic [NUM_WAYS-1:0]       valid_ways,
  output logic                      clear_valid,
  output logic [SET_W-1:0]          clear_set,
  output logic [NUM_WAYS-1:0]       clear_mask,

  // Copy 2 parity error
  output logic                      error_valid,
  output error_event_t              error_event
);

  // Install record
  typedef struct packed {
    logic              valid;
    logic [SET_W-1:0]  set;
    logic [1:0]        way;
    logic [TAG_W-1:0]  tag;
  } install_log_t;

  logic                  ready_q;
  logic                  ready_d;
  logic                  reserved;
  logic                  reserved_d;
  logic                  intake_valid;
  logic [LINE_W-1:0]     intake_line;
  logic                  stage1_valid;
  logic [LINE_W-1:0]     stage1_line;
  logic                  stage2_valid;
  logic [LINE_W-1:0]     stage2_line;
  install_log_t [1:0]    install_log;
  install_log_t [1:0]    install_log_d;
  logic                  accept;
  logic [ROW_W-1:0]      copy2_rdata;
  logic                  access;
  logic                  write;
  logic [SET_W-1:0]      access_set;
  logic [ROW_W-1:0]      write_data;
  logic [ROW_W-1:0]      write_mask;

  // ---------------------------------------------------------------------------
  // Copy 2 schedule
  // ---------------------------------------------------------------------------
  // Repairs read and installs write copy 2 two edges after their grant.
  // reserved marks the access granted in the previous cycle; no grant is
  // given next to it, so snoop_ready is never low in two cycles in a row.
  always_comb begin
    logic taken;
    taken = reserved;
    grant_repair = '0;
    grant_install = '0;

    for (int pipe = 0; pipe < 2; pipe++) begin
      if (reserve_repair[pipe] && !taken) begin
        grant_repair[pipe] = 1'b1;
        taken = 1'b1;
      end
    end

    for (int pipe = 0; pipe < 2; pipe++) begin
      if (reserve_install[pipe] && !taken) begin
        grant_install[pipe] = 1'b1;
        taken = 1'b1;
      end
    end

    reserved_d = (|grant_repair) || (|grant_install);
    ready_d = !reserved_d;
  end

  // ---------------------------------------------------------------------------
  // Intake
  // ---------------------------------------------------------------------------
  assign snoop_ready = ready_q;
  assign accept = snoop_valid && ready_q;

  tmr_reg #(
    .WIDTH (1 + 1 + 1 + LINE_W)
  ) u_intake (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({ready_d, reserved_d, accept, snoop_addr}),
    .q       ({ready_q, reserved, intake_valid, intake_line}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  assign broadcast_valid = intake_valid;
  assign broadcast_line = intake_line;

  // ---------------------------------------------------------------------------
  // Cycle 1 and 2: tag copy 2
  // ---------------------------------------------------------------------------
  always_comb begin
    access = intake_valid;
    write = 1'b0;
    access_set = intake_line[SET_W-1:0];
    write_data = sequencer_data[0];
    write_mask = sequencer_mask[0];
    for (int pipe = 1; pipe >= 0; pipe--) begin
      if (sequencer_read[pipe] || sequencer_write[pipe]) begin
        access = 1'b1;
        write = sequencer_write[pipe];
        access_set = sequencer_set[pipe];
        write_data = sequencer_data[pipe];
        write_mask = sequencer_mask[pipe];
      end
    end
  end

  sram_tag u_copy2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (access),
    .write   (write),
    .addr    (access_set),
    .wdata   (write_data),
    .mask    (write_mask),
    .rdata   (copy2_rdata)
  );

  always_ff @(posedge clk) begin
    copy2_row <= copy2_rdata;
  end

  // Installs written at the last two edges
  always_comb begin
    install_log_d[1] = install_log[0];
    install_log_d[0] = '0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (sequencer_write[pipe]) begin
        install_log_d[0].valid = 1'b1;
        install_log_d[0].set = sequencer_set[pipe];
        install_log_d[0].way = sequencer_way[pipe];
        install_log_d[0].tag = sequencer_tag[pipe];
      end
    end
  end

  tmr_reg #(
    .WIDTH (2 * (1 + LINE_W) + 2 * $bits(install_log_t))
  ) u_stages (
    .clk     (clk),
    .rst_n   (rst_n),
    .d       ({intake_valid, intake_line, stage1_valid, stage1_line, install_log_d}),
    .q       ({stage1_valid, stage1_line, stage2_valid, stage2_line, install_log}),
    .copy0_q (),
    .copy1_q (),
    .copy2_q ()
  );

  // ---------------------------------------------------------------------------
  // Cycle 3: compare and valid clear
  // ---------------------------------------------------------------------------
  // A valid way with bad parity counts as a match, because its tag is
  // unknown.
  logic [SET_W-1:0]    snoop_set;
  logic [TAG_W-1:0]    snoop_tag;
  logic [NUM_WAYS-1:0] word_match;
  logic [NUM_WAYS-1:0] word_bad;
  logic [NUM_WAYS-1:0] log_match;
  logic [NUM_WAYS-1:0] log_other;
  logic [NUM_WAYS-1:0] read_match;

  assign snoop_set = stage2_line[SET_W-1:0];
  assign snoop_tag = stage2_line[SET_W +: TAG_W];
  assign valid_set = snoop_set;

  for (genvar way = 0; way < NUM_WAYS; way++) begin : g_way
    logic [WORD_W-1:0] word;
    assign word = copy2_row[WORD_W*way +: WORD_W];
    assign word_bad[way] = valid_ways[way] && (^word);
    assign word_match[way] = valid_ways[way] && (word[TAG_W-1:0] == snoop_tag);
  end

  // Installs after the copy 2 read
  // A way written after the read holds the installed line, not the word
  // that was read, so only the install's own tag decides for that way.
  always_comb begin
    log_match = '0;
    log_other = '0;
    for (int entry = 0; entry < 2; entry++) begin
      if (install_log[entry].valid && (install_log[entry].set == snoop_set)) begin
        if (install_log[entry].tag == snoop_tag) begin
          log_match[install_log[entry].way] = 1'b1;
        end else begin
          log_other[install_log[entry].way] = 1'b1;
        end
      end
    end
  end

  assign read_match = (word_match | word_bad) & ~log_other & ~log_match;

  assign clear_valid = stage2_valid;
  assign clear_set = snoop_set;
  assign clear_mask = read_match | log_match;

  assign error_valid = stage2_valid && (|(word_bad & ~log_other & ~log_match));

  always_comb begin
    error_event = '0;
    error_event.kind = ERR_TAG_PARITY;
    error_event.set = snoop_set;
    error_event.line = stage2_line;
    for (int way = NUM_WAYS - 1; way >= 0; way--) begin
      if (word_bad[way] && !log_other[way] && !log_match[way]) begin
        error_event.way = 2'(way);
      end
    end
  end

endmodule
