// -----------------------------------------------------------------------------
// csr.sv : control and status registers, clk side of the APB3 bridge
// -----------------------------------------------------------------------------
module csr
  import icache_pkg::*;
(
  // Clocks and resets
  input  logic                    clk,
  input  logic                    clk_rst_n,
  input  logic                    pclk,
  input  logic                    async_rst_n,
  input  logic                    async_prst_n,
  input  logic                    scan_mode,

  // APB3
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Configuration
  output logic                    cfg_enable,
  output logic [4:0]              cfg_window,
  output logic [NUM_WAYS-1:0]     cfg_lock,
  output logic                    cmd_invalidate_all,
  output logic                    cmd_window_write,
  output logic                    cmd_walker_start,

  // Preload descriptors
  output logic [NUM_DESC-1:0][LINE_W-1:0] desc_line,
  output logic [NUM_DESC-1:0][8:0] desc_count,
  output logic [NUM_DESC-1:0][1:0] desc_way,
  output logic [NUM_DESC-1:0]     desc_enable,

  // Status
  input  logic                    status_walker_busy,
  input  logic                    status_fill_busy,

  // Error events, up to two a cycle
  input  logic [1:0]              error_valid,
  input  error_event_t [1:0]      error_event
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] OFFSET_CTRL        = 12'h000;
  localparam logic [11:0] OFFSET_STATUS      = 12'h004;
  localparam logic [11:0] OFFSET_WINDOW      = 12'h008;
  localparam logic [11:0] OFFSET_LOCK        = 12'h00C;
  localparam logic [11:0] OFFSET_DESC        = 12'h020;
  localparam logic [11:0] OFFSET_ERR_TAG     = 12'h060;
  localparam logic [11:0] OFFSET_ERR_DATA    = 12'h064;
  localparam logic [11:0] OFFSET_ERR_REPL    = 12'h068;
  localparam logic [11:0] OFFSET_ERR_AXI     = 12'h06C;
  localparam logic [11:0] OFFSET_ERRLOG_INFO = 12'h070;
  localparam logic [11:0] OFFSET_ERRLOG_ADDR = 12'h074;

  // Error counters
  localparam int NUM_COUNTERS = 4;
  localparam int COUNTER_TAG  = 0;
  localparam int COUNTER_DATA = 1;
  localparam int COUNTER_REPL = 2;
  localparam int COUNTER_AXI  = 3;

  localparam logic [8:0] MAX_LINES = 9'd256;

  localparam int LOG_ENTRY_W = 3 + SET_W + 2 + LINE_W;

  // Handshake
  logic                                     clk_sampled_rst_n;
  logic [2:0]                               link_copies;
  logic                                     link;
  logic [2:0]                               request_copies;
  logic [2:0]                               write_copies;
  logic [2:0][11:0]                         address_copies;
  logic [2:0][31:0]                         wdata_copies;
  logic [2:0]                               acknowledge_copies;
  logic [2:0]                               slverr_copies;
  logic [2:0][31:0]                         rdata_copies;
  logic                                     request_synced;
  logic                                     request_toggle;
  logic                                     acknowledge_toggle;
  logic                                     access;
  logic                                     access_valid;

  // Command
  logic                                     command_write;
  logic [11:0]                              command_address;
  logic [31:0]                              command_wdata;
  logic                                     access_write;
  logic [11:0]                              desc_offset;
  logic                                     desc_select;
  logic [2:0]                               desc_index;
  logic                                     desc_control;

  // Decode
  logic                                     ctrl_write;
  logic                                     window_write;
  logic                                     lock_write;
  logic [NUM_DESC-1:0]                      desc_line_write;
  logic [NUM_DESC-1:0]                      desc_control_write;
  logic [NUM_COUNTERS-1:0]                  counter_write;
  logic                                     errlog_write;
  logic [8:0]                               lines_written;
  logic [11:0]                              control_written;

  // Response
  logic                                     mapped;
  logic [31:0]                              read_data;
  logic                                     response_slverr;
  logic                                     response_slverr_next;
  logic [31:0]                              response_rdata;
  logic [31:0]                              response_rdata_next;
  logic [1:0]                               response_age;
  logic                                     response_refused;

  // Error counting and log
  logic [1:0][NUM_COUNTERS-1:0]             event_counter;
  logic [NUM_COUNTERS-1:0][COUNT_W-1:0]     error_count;
  logic                                     log_valid;
  logic                                     log_overflow;
  logic                                     log_kept;
  logic                                     log_valid_next;
  logic                                     log_overflow_next;
  logic                                     log_load;
  error_event_t                             log_entry;
  error_event_t                             log_entry_next;
  error_event_t                             log_candidate;

  // Copies needed only by the voters
  logic [2:0][1:0]                          response_age_copies_unused;
  logic [2:0]                               request_copies_unused;
  logic [2:0]                               enable_copies_unused;
  logic [2:0]                               invalidate_copies_unused;
  logic [2:0]                               walker_start_copies_unused;
  logic [2:0][4:0]                          window_copies_unused;
  logic [2:0]                               window_write_copies_unused;
  logic [2:0][NUM_WAYS-1:0]                 lock_copies_unused;
  logic [2:0][1:0]                          log_status_copies_unused;
  logic [2:0][LOG_ENTRY_W-1:0]              log_entry_copies_unused;

  // ---------------------------------------------------------------------------
  // APB bridge
  // ---------------------------------------------------------------------------

  apb_bridge u_bridge (
    .pclk               (pclk),
    .async_prst_n       (async_prst_n),
    .async_rst_n        (async_rst_n),
    .scan_mode          (scan_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .link_copies        (link_copies),
    .request_copies     (request_copies),
    .write_copies       (write_copies),
    .address_copies     (address_copies),
    .wdata_copies       (wdata_copies),
    .acknowledge_copies (acknowledge_copies),
    .slverr_copies      (slverr_copies),
    .rdata_copies       (rdata_copies)
  );

  // ---------------------------------------------------------------------------
  // Handshake, clk side
  // ---------------------------------------------------------------------------

  // The synchronizers, the acknowledge and the response have no reset, so
  // that no reset changes what the other side reads. Each request passes its
  // synchronizer and one more stage, and is acknowledged at the edge after
  // that, and performed at that edge only while the pclk side's link, which
  // passes its synchronizer alone, is high. The link falls with prst_n
  // between pclk edges, and the bridge can still change the toggle at the
  // next edge. The link's path is bounded to half a clk period (Instruction
  // cache specification, section Resets), so its fall has passed its
  // synchronizer by the edge at which the toggle has passed the extra stage,
  // and a request sent at or after the fall is acknowledged unperformed.
  sync_tmr #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_link_sync (
    .clk         (clk),
    .rst_n       (1'b1),
    .async_copy0 (link_copies[0]),
    .async_copy1 (link_copies[1]),
    .async_copy2 (link_copies[2]),
    .q           (link)
  );

  sync_tmr #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk         (clk),
    .rst_n       (1'b1),
    .async_copy0 (request_copies[0]),
    .async_copy1 (request_copies[1]),
    .async_copy2 (request_copies[2]),
    .q           (request_synced)
  );

  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_delay (
    .clk     (clk),
    .rst_n   (1'b1),
    .d       (request_synced),
    .q       (request_toggle),
    .copy0_q (request_copies_unused[0]),
    .copy1_q (request_copies_unused[1]),
    .copy2_q (request_copies_unused[2])
  );

  // One access per toggle
  // The acknowledge follows the request one edge later, so access is high
  // for exactly one cycle.
  assign access       = request_toggle != acknowledge_toggle;
  assign access_valid = access & link;

  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge (
    .clk     (clk),
    .rst_n   (1'b1),
    .d       (request_toggle),
    .q       (acknowledge_toggle),
    .copy0_q (acknowledge_copies[0]),
    .copy1_q (acknowledge_copies[1]),
    .copy2_q (acknowledge_copies[2])
  );

  // Command vote
  // The held command is stable while the request toggle crosses, so it is
  // voted here without synchronizers.
  tmr_voter #(
    .WIDTH (1)
  ) u_write_voter (
    .a (write_copies[0]),
    .b (write_copies[1]),
    .c (write_copies[2]),
    .y (command_write)
  );

  tmr_voter #(
    .WIDTH (12)
  ) u_address_voter (
    .a (address_copies[0]),
    .b (address_copies[1]),
    .c (address_copies[2]),
    .y (command_address)
  );

  tmr_voter #(
    .WIDTH (32)
  ) u_wdata_voter (
    .a (wdata_copies[0]),
    .b (wdata_copies[1]),
    .c (wdata_copies[2]),
    .y (command_wdata)
  );

  // Response
  // The response is loaded at the access edge and turned into an error at
  // either of the next two edges if clk_rst_n was low at the access edge or
  // at the next one: the registers read at the access may then have been
  // cleared while they were read, and a write has no effect. The pclk side
  // reads the response two pclk edges after the acknowledge at the earliest,
  // so it never sees it change.
  rst_sample u_clk_sample (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sampled_rst_n (clk_sampled_rst_n)
  );

  tmr_reg #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_response_age (
    .clk     (clk),
    .rst_n   (1'b1),
    .d       ({response_age[0], access}),
    .q       (response_age),
    .copy0_q (response_age_copies_unused[0]),
    .copy1_q (response_age_copies_unused[1]),
    .copy2_q (response_age_copies_unused[2])
  );

  assign response_refused = (|response_age) & !clk_sampled_rst_n;

  always_comb begin
    response_slverr_next = response_slverr;
    response_rdata_next  = response_rdata;

    if (access_valid) begin
      response_slverr_next = !mapped;
      response_rdata_next  = read_data;
    end else if (access || response_refused) begin
      response_slverr_next = 1'b1;
      response_rdata_next  = '0;
    end
  end

  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_response_slverr (
    .clk     (clk),
    .rst_n   (1'b1),
    .d       (response_slverr_next),
    .q       (response_slverr),
    .copy0_q (slverr_copies[0]),
    .copy1_q (slverr_copies[1]),
    .copy2_q (slverr_copies[2])
  );

  tmr_reg #(
    .WIDTH       (32),
    .RESET_VALUE (32'h0000_0000)
  ) u_response_rdata (
    .clk     (clk),
    .rst_n   (1'b1),
    .d       (response_rdata_next),
    .q       (response_rdata),
    .copy0_q (rdata_copies[0]),
    .copy1_q (rdata_copies[1]),
    .copy2_q (rdata_copies[2])
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign access_write = access_valid & command_write;

  // Descriptors, 0x020 to 0x05C
  assign desc_offset  = command_address - OFFSET_DESC;
  assign desc_select  = (desc_offset[11:6] == '0) && (desc_offset[1:0] == 2'b00);
  assign desc_index   = desc_offset[5:3];
  assign desc_control = desc_offset[2];

  assign ctrl_write   = access_write && (command_address == OFFSET_CTRL);
  assign window_write = access_write && (command_address == OFFSET_WINDOW);
  assign lock_write   = access_write && (command_address == OFFSET_LOCK);
  assign errlog_write = access_write && (command_address == OFFSET_ERRLOG_INFO);

  assign counter_write[COUNTER_TAG]  = access_write && (command_address == OFFSET_ERR_TAG);
  assign counter_write[COUNTER_DATA] = access_write && (command_address == OFFSET_ERR_DATA);
  assign counter_write[COUNTER_REPL] = access_write && (command_address == OFFSET_ERR_REPL);
  assign counter_write[COUNTER_AXI]  = access_write && (command_address == OFFSET_ERR_AXI);

  for (genvar desc = 0; desc < NUM_DESC; desc++) begin : g_desc_write
    assign desc_line_write[desc]    = access_write && desc_select && (desc_index == desc) && !desc_control;
    assign desc_control_write[desc] = access_write && desc_select && (desc_index == desc) && desc_control;
  end

  // Line counts above 256 are stored as 256
  assign lines_written   = (command_wdata[8:0] > MAX_LINES) ? MAX_LINES : command_wdata[8:0];
  assign control_written = {command_wdata[31], command_wdata[17:16], lines_written};

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Writes return zero; unmapped offsets return zero with an error
  always_comb begin
    read_data = '0;
    mapped    = 1'b1;

    if (desc_select) begin
      if (desc_control) begin
        read_data[8:0]   = desc_count[desc_index];
        read_data[17:16] = desc_way[desc_index];
        read_data[31]    = desc_enable[desc_index];
      end else begin
        read_data[31:4] = desc_line[desc_index];
      end
    end else begin
      case (command_address)
        OFFSET_CTRL: begin
          read_data[0] = cfg_enable;
        end
        OFFSET_STATUS: begin
          read_data[0] = status_walker_busy;
          read_data[1] = status_fill_busy;
          read_data[2] = log_valid;
        end
        OFFSET_WINDOW: begin
          read_data[31:27] = cfg_window;
        end
        OFFSET_LOCK: begin
          read_data[NUM_WAYS-1:0] = cfg_lock;
        end
        OFFSET_ERR_TAG: begin
          read_data[COUNT_W-1:0] = error_count[COUNTER_TAG];
        end
        OFFSET_ERR_DATA: begin
          read_data[COUNT_W-1:0] = error_count[COUNTER_DATA];
        end
        OFFSET_ERR_REPL: begin
          read_data[COUNT_W-1:0] = error_count[COUNTER_REPL];
        end
        OFFSET_ERR_AXI: begin
          read_data[COUNT_W-1:0] = error_count[COUNTER_AXI];
        end
        OFFSET_ERRLOG_INFO: begin
          read_data[0]     = log_valid;
          read_data[1]     = log_overflow;
          read_data[6:4]   = log_entry.kind;
          read_data[15:8]  = log_entry.set;
          read_data[17:16] = log_entry.way;
        end
        OFFSET_ERRLOG_ADDR: begin
          read_data[31:4] = log_entry.line;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end

    if (command_write) begin
      read_data = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_enable (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .d       (ctrl_write ? command_wdata[0] : cfg_enable),
    .q       (cfg_enable),
    .copy0_q (enable_copies_unused[0]),
    .copy1_q (enable_copies_unused[1]),
    .copy2_q (enable_copies_unused[2])
  );

  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_invalidate (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .d       (ctrl_write & command_wdata[1]),
    .q       (cmd_invalidate_all),
    .copy0_q (invalidate_copies_unused[0]),
    .copy1_q (invalidate_copies_unused[1]),
    .copy2_q (invalidate_copies_unused[2])
  );

  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_walker_start (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .d       (ctrl_write & command_wdata[2]),
    .q       (cmd_walker_start),
    .copy0_q (walker_start_copies_unused[0]),
    .copy1_q (walker_start_copies_unused[1]),
    .copy2_q (walker_start_copies_unused[2])
  );

  tmr_reg #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_window (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .d       (window_write ? command_wdata[31:27] : cfg_window),
    .q       (cfg_window),
    .copy0_q (window_copies_unused[0]),
    .copy1_q (window_copies_unused[1]),
    .copy2_q (window_copies_unused[2])
  );

  // Pulses in the cycle in which cfg_window shows the new base
  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_window_write (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .d       (window_write),
    .q       (cmd_window_write),
    .copy0_q (window_write_copies_unused[0]),
    .copy1_q (window_write_copies_unused[1]),
    .copy2_q (window_write_copies_unused[2])
  );

  tmr_reg #(
    .WIDTH       (NUM_WAYS),
    .RESET_VALUE ('0)
  ) u_lock (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .d       (lock_write ? command_wdata[NUM_WAYS-1:0] : cfg_lock),
    .q       (cfg_lock),
    .copy0_q (lock_copies_unused[0]),
    .copy1_q (lock_copies_unused[1]),
    .copy2_q (lock_copies_unused[2])
  );

  // ---------------------------------------------------------------------------
  // Preload descriptors
  // ---------------------------------------------------------------------------

  for (genvar desc = 0; desc < NUM_DESC; desc++) begin : g_desc
    logic [2:0][LINE_W-1:0] line_copies_unused;
    logic [2:0][11:0]       control_copies_unused;
    logic [11:0]            control;
    logic [11:0]            control_next;

    tmr_reg #(
      .WIDTH       (LINE_W),
      .RESET_VALUE ('0)
    ) u_line (
      .clk     (clk),
      .rst_n   (clk_rst_n),
      .d       (desc_line_write[desc] ? command_wdata[31:4] : desc_line[desc]),
      .q       (desc_line[desc]),
      .copy0_q (line_copies_unused[0]),
      .copy1_q (line_copies_unused[1]),
      .copy2_q (line_copies_unused[2])
    );

    // Enable, way and line count
    assign control_next = desc_control_write[desc] ? control_written : control;

    tmr_reg #(
      .WIDTH       (12),
      .RESET_VALUE (12'h000)
    ) u_control (
      .clk     (clk),
      .rst_n   (clk_rst_n),
      .d       (control_next),
      .q       (control),
      .copy0_q (control_copies_unused[0]),
      .copy1_q (control_copies_unused[1]),
      .copy2_q (control_copies_unused[2])
    );

    assign desc_enable[desc] = control[11];
    assign desc_way[desc]    = control[10:9];
    assign desc_count[desc]  = control[8:0];
  end

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------

  // Counter of each event
  for (genvar slot = 0; slot < 2; slot++) begin : g_event
    always_comb begin
      event_counter[slot] = '0;

      case (error_event[slot].kind)
        ERR_TAG_PARITY,
        ERR_TAG_HARD,
        ERR_MULTI_HIT: begin
          event_counter[slot][COUNTER_TAG] = error_valid[slot];
        end
        ERR_DATA_PARITY,
        ERR_PREDECODE,
        ERR_QUEUE: begin
          event_counter[slot][COUNTER_DATA] = error_valid[slot];
        end
        ERR_REPL_PARITY: begin
          event_counter[slot][COUNTER_REPL] = error_valid[slot];
        end
        ERR_AXI: begin
          event_counter[slot][COUNTER_AXI] = error_valid[slot];
        end
      endcase
    end
  end

  // A write clears the count before the events of the same cycle are added,
  // so no event is lost to a clear.
  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : g_counter
    logic [COUNT_W-1:0]      base;
    logic [1:0]              increment;
    logic [COUNT_W:0]        sum;
    logic [COUNT_W-1:0]      count_next;
    logic [2:0][COUNT_W-1:0] count_copies_unused;

    assign base       = counter_write[counter] ? '0 : error_count[counter];
    assign increment  = {1'b0, event_counter[0][counter]} + {1'b0, event_counter[1][counter]};
    assign sum        = {1'b0, base} + {{(COUNT_W - 1){1'b0}}, increment};
    assign count_next = sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];

    tmr_reg #(
      .WIDTH       (COUNT_W),
      .RESET_VALUE ('0)
    ) u_count (
      .clk     (clk),
      .rst_n   (clk_rst_n),
      .d       (count_next),
      .q       (error_count[counter]),
      .copy0_q (count_copies_unused[0]),
      .copy1_q (count_copies_unused[1]),
      .copy2_q (count_copies_unused[2])
    );
  end

  // ---------------------------------------------------------------------------
  // Error log
  // ---------------------------------------------------------------------------

  // A write clears VALID and OVERFLOW before the events of the same cycle
  // are applied. Two events into an empty log keep event 0 and set OVERFLOW.
  assign log_kept = log_valid & !errlog_write;

  always_comb begin
    log_load          = 1'b0;
    log_candidate     = error_event[0];
    log_valid_next    = log_kept | (|error_valid);
    log_overflow_next = log_overflow & !errlog_write;

    if (log_kept) begin
      log_overflow_next = log_overflow_next | (|error_valid);
    end else if (error_valid[0]) begin
      log_load          = 1'b1;
      log_overflow_next = log_overflow_next | error_valid[1];
    end else if (error_valid[1]) begin
      log_load      = 1'b1;
      log_candidate = error_event[1];
    end
  end

  assign log_entry_next = log_load ? log_candidate : log_entry;

  tmr_reg #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_log_status (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .d       ({log_overflow_next, log_valid_next}),
    .q       ({log_overflow, log_valid}),
    .copy0_q (log_status_copies_unused[0]),
    .copy1_q (log_status_copies_unused[1]),
    .copy2_q (log_status_copies_unused[2])
  );

  tmr_reg #(
    .WIDTH       (LOG_ENTRY_W),
    .RESET_VALUE ('0)
  ) u_log_entry (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .d       (log_entry_next),
    .q       (log_entry),
    .copy0_q (log_entry_copies_unused[0]),
    .copy1_q (log_entry_copies_unused[1]),
    .copy2_q (log_entry_copies_unused[2])
  );

endmodule
