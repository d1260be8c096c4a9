// -----------------------------------------------------------------------------
// icache.sv : shared parity-protected instruction cache, top level
// -----------------------------------------------------------------------------
module icache
  import icache_pkg::*;
#(
  parameter int FQ_DEPTH = 5
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Fetch port 0
  input  logic         fetch0_req_valid,
  output logic         fetch0_req_ready,
  input  logic [31:0]  fetch0_req_addr,
  input  logic         fetch0_flush,
  output logic         fetch0_rsp_valid,
  input  logic         fetch0_rsp_ready,
  output logic [127:0] fetch0_rsp_data,
  output logic [7:0]   fetch0_rsp_predecode,
  output logic         fetch0_rsp_error,

  // Fetch port 1
  input  logic         fetch1_req_valid,
  output logic         fetch1_req_ready,
  input  logic [31:0]  fetch1_req_addr,
  input  logic         fetch1_flush,
  output logic         fetch1_rsp_valid,
  input  logic         fetch1_rsp_ready,
  output logic [127:0] fetch1_rsp_data,
  output logic [7:0]   fetch1_rsp_predecode,
  output logic         fetch1_rsp_error,

  // Fetch port 2
  input  logic         fetch2_req_valid,
  output logic         fetch2_req_ready,
  input  logic [31:0]  fetch2_req_addr,
  input  logic         fetch2_flush,
  output logic         fetch2_rsp_valid,
  input  logic         fetch2_rsp_ready,
  output logic [127:0] fetch2_rsp_data,
  output logic [7:0]   fetch2_rsp_predecode,
  output logic         fetch2_rsp_error,

  // Fetch port 3
  input  logic         fetch3_req_valid,
  output logic         fetch3_req_ready,
  input  logic [31:0]  fetch3_req_addr,
  input  logic         fetch3_flush,
  output logic         fetch3_rsp_valid,
  input  logic         fetch3_rsp_ready,
  output logic [127:0] fetch3_rsp_data,
  output logic [7:0]   fetch3_rsp_predecode,
  output logic         fetch3_rsp_error,

  // AXI4 read address channel
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [1:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,

  // AXI4 read data channel
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Snoop
  input  logic         snoop_valid,
  output logic         snoop_ready,
  input  logic [27:0]  snoop_addr,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // ---------------------------------------------------------------------------
  // Resets and test
  // ---------------------------------------------------------------------------
  logic core_rst_n;

  rst_sync u_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic                              cfg_enable;
  logic [4:0]                        cfg_window;
  logic [NUM_WAYS-1:0]               cfg_lock;
  logic                              cmd_invalidate_all;
  logic                              cmd_window_write;
  logic                              cmd_walker_start;
  logic [NUM_DESC-1:0][LINE_W-1:0]   desc_line;
  logic [NUM_DESC-1:0][8:0]          desc_count;
  logic [NUM_DESC-1:0][1:0]          desc_way;
  logic [NUM_DESC-1:0]               desc_enable;
  logic                              walker_busy;
  logic                              fill_busy;
  logic [1:0]                        error_valid;
  error_event_t [1:0]                error_event;

  csr u_csr (
    .clk                (clk),
    .clk_rst_n          (core_rst_n),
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
    .status_walker_busy (walker_busy),
    .status_fill_busy   (fill_busy),
    .error_valid        (error_valid),
    .error_event        (error_event)
  );

  // ---------------------------------------------------------------------------
  // Fetch ports
  // ---------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]                 req_valid;
  logic [NUM_PORTS-1:0]                 req_ready;
  logic [NUM_PORTS-1:0][31:0]           req_addr;
  logic [NUM_PORTS-1:0]                 flush;
  logic [NUM_PORTS-1:0]                 rsp_valid;
  logic [NUM_PORTS-1:0]                 rsp_ready;
  logic [NUM_PORTS-1:0][GROUP_W-1:0]    rsp_data;
  logic [NUM_PORTS-1:0][PREDECODE_W-1:0] rsp_predecode;
  logic [NUM_PORTS-1:0]                 rsp_error;

  assign req_valid = {fetch3_req_valid, fetch2_req_valid, fetch1_req_valid, fetch0_req_valid};
  assign req_addr = {fetch3_req_addr, fetch2_req_addr, fetch1_req_addr, fetch0_req_addr};
  assign flush = {fetch3_flush, fetch2_flush, fetch1_flush, fetch0_flush};
  assign rsp_ready = {fetch3_rsp_ready, fetch2_rsp_ready, fetch1_rsp_ready, fetch0_rsp_ready};

  assign {fetch3_req_ready, fetch2_req_ready, fetch1_req_ready, fetch0_req_ready} = req_ready;
  assign {fetch3_rsp_valid, fetch2_rsp_valid, fetch1_rsp_valid, fetch0_rsp_valid} = rsp_valid;
  assign {fetch3_rsp_data, fetch2_rsp_data, fetch1_rsp_data, fetch0_rsp_data} = rsp_data;
  assign {fetch3_rsp_predecode, fetch2_rsp_predecode, fetch1_rsp_predecode, fetch0_rsp_predecode} = rsp_predecode;
  assign {fetch3_rsp_error, fetch2_rsp_error, fetch1_rsp_error, fetch0_rsp_error} = rsp_error;

  logic [NUM_PORTS-1:0][1:0]              candidate_valid;
  logic [NUM_PORTS-1:0][1:0][LINE_W-1:0]  candidate_line;
  logic [NUM_PORTS-1:0][1:0][ENTRY_W-1:0] candidate_entry;
  logic [NUM_PORTS-1:0][1:0]              candidate_generation;
  logic [NUM_PORTS-1:0][1:0]              port_grant;
  delivery_t [NUM_PORTS-1:0]              delivery;
  group_t [NUM_PORTS-1:0]                 port_group;
  port_message_t [1:0]                    message;
  logic                                   snoop_broadcast_valid;
  logic [LINE_W-1:0]                      snoop_broadcast_line;
  logic [NUM_PORTS-1:0]                   queue_error_valid;
  error_event_t [NUM_PORTS-1:0]           queue_error_event;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    fetch_port #(
      .FQ_DEPTH (FQ_DEPTH),
      .PORT     (port)
    ) u_fetch_port (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .req_valid            (req_valid[port]),
      .req_ready            (req_ready[port]),
      .req_addr             (req_addr[port]),
      .flush                (flush[port]),
      .rsp_valid            (rsp_valid[port]),
      .rsp_ready            (rsp_ready[port]),
      .rsp_data             (rsp_data[port]),
      .rsp_predecode        (rsp_predecode[port]),
      .rsp_error            (rsp_error[port]),
      .candidate_valid      (candidate_valid[port]),
      .candidate_line       (candidate_line[port]),
      .candidate_entry      (candidate_entry[port]),
      .candidate_generation (candidate_generation[port]),
      .grant                (port_grant[port]),
      .delivery             (delivery[port]),
      .group                (port_group[port]),
      .message              (message),
      .snoop_valid          (snoop_broadcast_valid),
      .snoop_line           (snoop_broadcast_line),
      .error_valid          (queue_error_valid[port]),
      .error_event          (queue_error_event[port])
    );
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  pipe_op_t [1:0]    sequencer_op;
  pipe_op_t [1:0]    issue_op;
  logic [1:0]        issue_possible;
  logic              walk_valid;
  logic [LINE_W-1:0] walk_line;
  logic [1:0]        walk_way;
  logic              walk_grant;

  lookup_arbiter u_arbiter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .candidate_valid      (candidate_valid),
    .candidate_line       (candidate_line),
    .candidate_entry      (candidate_entry),
    .candidate_generation (candidate_generation),
    .port_grant           (port_grant),
    .flush                (flush),
    .sequencer_op         (sequencer_op),
    .walk_valid           (walk_valid),
    .walk_line            (walk_line),
    .walk_way             (walk_way),
    .walk_grant           (walk_grant),
    .issue_op             (issue_op),
    .issue_possible       (issue_possible)
  );

  // ---------------------------------------------------------------------------
  // Tag pipes, sequencers and banks
  // ---------------------------------------------------------------------------
  logic [1:0][SET_W-1:0]               pipe_valid_set;
  logic [1:0][NUM_WAYS-1:0]            pipe_valid_ways;
  logic [1:0][1:0]                     pipe_clear_valid;
  logic [1:0][1:0][SET_W-1:0]          pipe_clear_set;
  logic [1:0][1:0][NUM_WAYS-1:0]       pipe_clear_mask;
  logic [1:0]                          repair_request;
  pipe_op_t [1:0]                      repair_op;
  logic [1:0][1:0]                     repair_way;
  logic [1:0]                          repair_ready;
  logic [1:0]                          record_armed;
  logic [1:0]                          record_fresh;
  logic [1:0][SET_W-1:0]               record_set;
  logic [1:0][1:0]                     record_way;
  logic [1:0]                          tag_write;
  logic [1:0][ROW_W-1:0]               tag_write_data;
  logic [1:0][ROW_W-1:0]               tag_write_mask;
  logic [1:0]                          bank_enable;
  logic [1:0]                          bank_write;
  logic [1:0][8:0]                     bank_address;
  pipe_op_t [1:0]                      bank_op;
  lookup_result_t [1:0]                bank_result;
  logic [1:0]                          bank_data_error;
  logic [1:0]                          bank_predecode_error;
  logic [1:0][FILL_W-1:0]              fill_select;
  logic [1:0]                          fill_load;
  group_t [1:0]                        fill_group;
  response_t [1:0]                     response;
  pipe_op_t [1:0]                      intake_op;
  lookup_result_t [1:0]                intake_result;
  logic [1:0]                          refetch_accept;
  logic [1:0][2:0]                     pipe_error_valid;
  error_event_t [1:0][2:0]             pipe_error_event;

  logic [1:0]                          service_valid;
  logic [1:0]                          service_install;
  logic [1:0][SLOT_W-1:0]              service_slot;
  logic [1:0][FILL_W-1:0]              service_fill;
  logic [1:0][LINE_W-1:0]              service_line;
  logic [1:0][1:0]                     service_way;
  logic [1:0]                          service_kill;
  logic [1:0][1:0]                     service_kill_way;
  logic [1:0]                          service_taken;
  logic [NUM_SLOTS-1:0]                slot_install_ok;
  logic [NUM_SLOTS-1:0]                slot_stale;
  logic [NUM_SLOTS-1:0]                slot_kill_ok;
  logic [1:0][NUM_PORTS-1:0]           service_port_mask;
  logic [1:0]                          commit_valid;
  logic [1:0][SLOT_W-1:0]              commit_slot;
  logic [1:0]                          commit_cancel;
  logic [1:0]                          reserve_repair;
  logic [1:0]                          reserve_install;
  logic [1:0]                          grant_repair;
  logic [1:0]                          grant_install;
  logic [1:0]                          sequencer_gap;
  logic [1:0]                          sequencer_deliver_now;
  logic [ROW_W-1:0]                    copy2_row;
  logic [1:0]                          copy2_read;
  logic [1:0]                          copy2_write;
  logic [1:0][SET_W-1:0]               copy2_set;
  logic [1:0][1:0]                     copy2_way;
  logic [1:0][TAG_W-1:0]               copy2_tag;
  logic [1:0][SET_W-1:0]               sequencer_valid_set;
  logic [1:0][NUM_WAYS-1:0]            sequencer_valid_ways;
  logic [1:0]                          install_valid;
  logic [1:0][SET_W-1:0]               install_set;
  logic [1:0][1:0]                     install_way;
  logic [1:0]                          sequencer_clear_valid;
  logic [1:0][SET_W-1:0]               sequencer_clear_set;
  logic [1:0][NUM_WAYS-1:0]            sequencer_clear_mask;
  logic [1:0]                          sequencer_error_valid;
  error_event_t [1:0]                  sequencer_error_event;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    tag_pipe u_tag_pipe (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .flush                (flush),
      .cfg_enable           (cfg_enable),
      .cfg_window           (cfg_window),
      .cfg_lock             (cfg_lock),
      .clear_all            (cmd_invalidate_all || cmd_window_write),
      .issue_op             (issue_op[pipe]),
      .issue_possible       (issue_possible[pipe]),
      .snoop_valid          (snoop_broadcast_valid),
      .snoop_line           (snoop_broadcast_line),
      .valid_set            (pipe_valid_set[pipe]),
      .valid_ways           (pipe_valid_ways[pipe]),
      .clear_valid          (pipe_clear_valid[pipe]),
      .clear_set            (pipe_clear_set[pipe]),
      .clear_mask           (pipe_clear_mask[pipe]),
      .repair_request       (repair_request[pipe]),
      .repair_op            (repair_op[pipe]),
      .repair_way           (repair_way[pipe]),
      .repair_ready         (repair_ready[pipe]),
      .record_armed         (record_armed[pipe]),
      .record_fresh         (record_fresh[pipe]),
      .record_set           (record_set[pipe]),
      .record_way           (record_way[pipe]),
      .tag_write            (tag_write[pipe]),
      .tag_write_data       (tag_write_data[pipe]),
      .tag_write_mask       (tag_write_mask[pipe]),
      .bank_enable          (bank_enable[pipe]),
      .bank_write           (bank_write[pipe]),
      .bank_address         (bank_address[pipe]),
      .bank_op              (bank_op[pipe]),
      .bank_result          (bank_result[pipe]),
      .bank_data_error      (bank_data_error[pipe]),
      .bank_predecode_error (bank_predecode_error[pipe]),
      .fill_select          (fill_select[pipe]),
      .fill_load            (fill_load[pipe]),
      .intake_op            (intake_op[pipe]),
      .intake_result        (intake_result[pipe]),
      .refetch_accept       (refetch_accept[pipe]),
      .error_valid          (pipe_error_valid[pipe]),
      .error_event          (pipe_error_event[pipe])
    );

    tag_sequencer u_tag_sequencer (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .flush             (flush),
      .clear_all         (cmd_invalidate_all || cmd_window_write),
      .service_valid     (service_valid[pipe]),
      .service_install   (service_install[pipe]),
      .service_slot      (service_slot[pipe]),
      .service_fill      (service_fill[pipe]),
      .service_line      (service_line[pipe]),
      .service_way       (service_way[pipe]),
      .service_kill      (service_kill[pipe]),
      .service_kill_way  (service_kill_way[pipe]),
      .service_port_mask (service_port_mask[pipe]),
      .service_taken     (service_taken[pipe]),
      .slot_install_ok   (slot_install_ok),
      .slot_stale        (slot_stale),
      .slot_kill_ok      (slot_kill_ok),
      .commit_valid      (commit_valid[pipe]),
      .commit_slot       (commit_slot[pipe]),
      .commit_cancel     (commit_cancel[pipe]),
      .repair_request    (repair_request[pipe]),
      .repair_op         (repair_op[pipe]),
      .repair_way        (repair_way[pipe]),
      .repair_ready      (repair_ready[pipe]),
      .record_armed      (record_armed[pipe]),
      .record_fresh      (record_fresh[pipe]),
      .record_set        (record_set[pipe]),
      .record_way        (record_way[pipe]),
      .reserve_repair    (reserve_repair[pipe]),
      .reserve_install   (reserve_install[pipe]),
      .grant_repair      (grant_repair[pipe]),
      .grant_install     (grant_install[pipe]),
      .other_gap         (sequencer_gap[1-pipe]),
      .other_deliver_now ((pipe == 1) ? sequencer_deliver_now[0] : 1'b0),
      .gap               (sequencer_gap[pipe]),
      .deliver_now       (sequencer_deliver_now[pipe]),
      .sequencer_op      (sequencer_op[pipe]),
      .copy2_row         (copy2_row),
      .tag_write         (tag_write[pipe]),
      .tag_write_data    (tag_write_data[pipe]),
      .tag_write_mask    (tag_write_mask[pipe]),
      .copy2_read        (copy2_read[pipe]),
      .copy2_write       (copy2_write[pipe]),
      .copy2_set         (copy2_set[pipe]),
      .copy2_way         (copy2_way[pipe]),
      .copy2_tag         (copy2_tag[pipe]),
      .valid_set         (sequencer_valid_set[pipe]),
      .valid_ways        (sequencer_valid_ways[pipe]),
      .install_valid     (install_valid[pipe]),
      .install_set       (install_set[pipe]),
      .install_way       (install_way[pipe]),
      .clear_valid       (sequencer_clear_valid[pipe]),
      .clear_set         (sequencer_clear_set[pipe]),
      .clear_mask        (sequencer_clear_mask[pipe]),
      .error_valid       (sequencer_error_valid[pipe]),
      .error_event       (sequencer_error_event[pipe])
    );

    data_bank u_data_bank (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .enable          (bank_enable[pipe]),
      .write           (bank_write[pipe]),
      .address         (bank_address[pipe]),
      .fill_group      (fill_group[pipe]),
      .fill_load       (fill_load[pipe]),
      .op              (bank_op[pipe]),
      .result          (bank_result[pipe]),
      .data_error      (bank_data_error[pipe]),
      .predecode_error (bank_predecode_error[pipe]),
      .response        (response[pipe])
    );
  end

  response_xbar u_response_xbar (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .response (response),
    .delivery (delivery),
    .group    (port_group)
  );

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------
  logic [SET_W-1:0]    snoop_valid_set;
  logic [NUM_WAYS-1:0] snoop_valid_ways;
  logic                snoop_clear_valid;
  logic [SET_W-1:0]    snoop_clear_set;
  logic [NUM_WAYS-1:0] snoop_clear_mask;

  valid_array #(
    .NUM_CLEAR (7)
  ) u_valid_array (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pipe_set        (pipe_valid_set),
    .pipe_valid      (pipe_valid_ways),
    .sequencer_set   (sequencer_valid_set),
    .sequencer_valid (sequencer_valid_ways),
    .snoop_set       (snoop_valid_set),
    .snoop_valid     (snoop_valid_ways),
    .install_valid   (install_valid),
    .install_set     (install_set),
    .install_way     (install_way),
    .clear_valid     ({snoop_clear_valid, sequencer_clear_valid, pipe_clear_valid[1], pipe_clear_valid[0]}),
    .clear_set       ({snoop_clear_set, sequencer_clear_set, pipe_clear_set[1], pipe_clear_set[0]}),
    .clear_mask      ({snoop_clear_mask, sequencer_clear_mask, pipe_clear_mask[1], pipe_clear_mask[0]}),
    .clear_all       (cmd_invalidate_all || cmd_window_write)
  );

  // ---------------------------------------------------------------------------
  // Refill engine
  // ---------------------------------------------------------------------------
  logic         walker_done;
  logic         walker_retry;
  logic         walker_fills_busy;
  logic         axi_error_valid;
  error_event_t axi_error_event;

  refill u_refill (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .flush              (flush),
    .cmd_invalidate_all (cmd_invalidate_all),
    .cmd_window_write   (cmd_window_write),
    .intake_op          (intake_op),
    .intake_result      (intake_result),
    .message            (message),
    .refetch_accept     (refetch_accept),
    .walker_done        (walker_done),
    .walker_retry       (walker_retry),
    .snoop_valid        (snoop_broadcast_valid),
    .snoop_line         (snoop_broadcast_line),
    .service_valid      (service_valid),
    .service_install    (service_install),
    .service_slot       (service_slot),
    .service_fill       (service_fill),
    .service_line       (service_line),
    .service_way        (service_way),
    .service_kill       (service_kill),
    .service_kill_way   (service_kill_way),
    .service_port_mask  (service_port_mask),
    .service_taken      (service_taken),
    .commit_valid       (commit_valid),
    .commit_slot        (commit_slot),
    .commit_cancel      (commit_cancel),
    .install_valid      (install_valid),
    .install_set        (install_set),
    .install_way        (install_way),
    .slot_install_ok    (slot_install_ok),
    .slot_stale         (slot_stale),
    .slot_kill_ok       (slot_kill_ok),
    .fill_select        (fill_select),
    .fill_group         (fill_group),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arlock         (axi_arlock),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .fill_busy          (fill_busy),
    .walker_fills_busy  (walker_fills_busy),
    .error_valid        (axi_error_valid),
    .error_event        (axi_error_event)
  );

  // ---------------------------------------------------------------------------
  // Snoop unit and tag copy 2
  // ---------------------------------------------------------------------------
  logic         copy2_error_valid;
  error_event_t copy2_error_event;

  snoop u_snoop (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .snoop_valid     (snoop_valid),
    .snoop_ready     (snoop_ready),
    .snoop_addr      (snoop_addr),
    .broadcast_valid (snoop_broadcast_valid),
    .broadcast_line  (snoop_broadcast_line),
    .reserve_repair  (reserve_repair),
    .reserve_install (reserve_install),
    .grant_repair    (grant_repair),
    .grant_install   (grant_install),
    .sequencer_read  (copy2_read),
    .sequencer_write (copy2_write),
    .sequencer_set   (copy2_set),
    .sequencer_data  (tag_write_data),
    .sequencer_mask  (tag_write_mask),
    .sequencer_way   (copy2_way),
    .sequencer_tag   (copy2_tag),
    .copy2_row       (copy2_row),
    .valid_set       (snoop_valid_set),
    .valid_ways      (snoop_valid_ways),
    .clear_valid     (snoop_clear_valid),
    .clear_set       (snoop_clear_set),
    .clear_mask      (snoop_clear_mask),
    .error_valid     (copy2_error_valid),
    .error_event     (copy2_error_event)
  );

  // ---------------------------------------------------------------------------
  // Preload walker
  // ---------------------------------------------------------------------------
  preload u_preload (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cmd_walker_start  (cmd_walker_start),
    .cfg_window        (cfg_window),
    .desc_line         (desc_line),
    .desc_count        (desc_count),
    .desc_way          (desc_way),
    .desc_enable       (desc_enable),
    .walk_valid        (walk_valid),
    .walk_line         (walk_line),
    .walk_way          (walk_way),
    .walk_grant        (walk_grant),
    .walker_done       (walker_done),
    .walker_retry      (walker_retry),
    .walker_fills_busy (walker_fills_busy),
    .busy              (walker_busy)
  );

  // ---------------------------------------------------------------------------
  // Error events
  // ---------------------------------------------------------------------------
  error_collect #(
    .SOURCES (14)
  ) u_error_collect (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .source_valid ({queue_error_valid,
                    axi_error_valid,
                    copy2_error_valid,
                    sequencer_error_valid,
                    pipe_error_valid[1],
                    pipe_error_valid[0]}),
    .source_event ({queue_error_event,
                    axi_error_event,
                    copy2_error_event,
                    sequencer_error_event,
                    pipe_error_event[1],
                    pipe_error_event[0]}),
    .error_valid  (error_valid),
    .error_event  (error_event)
  );

endmodule
