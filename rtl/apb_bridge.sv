// -----------------------------------------------------------------------------
// apb_bridge.sv : APB3 slave, pclk side of the register handshake
// -----------------------------------------------------------------------------
module apb_bridge (
  // Clock and resets
  input  logic             pclk,
  input  logic             async_prst_n,
  input  logic             async_rst_n,
  input  logic             scan_mode,

  // APB3
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // Request to the clk side, copy by copy
  output logic [2:0]       link_copies,
  output logic [2:0]       request_copies,
  output logic [2:0]       write_copies,
  output logic [2:0][11:0] address_copies,
  output logic [2:0][31:0] wdata_copies,

  // Answer from the clk side, copy by copy
  input  logic [2:0]       acknowledge_copies,
  input  logic [2:0]       slverr_copies,
  input  logic [2:0][31:0] rdata_copies
);

  logic        prst_sync_n;
  logic        prst_seen_n;
  logic        state_enable;
  logic        clk_side_async_rst_n;
  logic        clk_side_rst_n;

  logic        link_cleared;
  logic        link;
  logic        link_seen;

  logic        request_toggle;
  logic        request_next;
  logic        acknowledge_toggle;
  logic        acknowledged;

  logic        pending;
  logic        pending_next;
  logic        ready;
  logic        ready_next;
  logic        answer_ready;
  logic        answer_slverr;
  logic        slverr_next;
  logic [31:0] rdata;
  logic [31:0] rdata_next;

  logic        idle;
  logic        start;
  logic        send;
  logic        refuse;
  logic        answer;

  logic        write_held;
  logic        write_next;
  logic [11:0] address_held;
  logic [11:0] address_next;
  logic [31:0] wdata_held;
  logic [31:0] wdata_next;

  logic        response_slverr;
  logic [31:0] response_rdata;

  // Copies needed only by the voters
  logic [2:0]       link_cleared_copies_unused;
  logic [2:0][1:0]  state_copies_unused;
  logic [2:0][1:0]  answer_copies_unused;
  logic [2:0][31:0] rdata_copies_unused;

  // The transfer is taken on psel alone. Its answer always comes at least
  // one edge after the setup phase, so penable needs no check.
  logic        penable_unused;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  rst_sync u_prst_sync (
    .clk         (pclk),
    .async_rst_n (async_prst_n),
    .scan_mode   (scan_mode),
    .rst_n       (prst_sync_n)
  );

  // The transfer state has no reset. It is cleared at each pclk edge at
  // which prst_sync_n and its copy sampled at the edge before are both low.
  // prst_n asserts between edges while the sampled copy is still high, so
  // the gate changes only at the next edge, and it opens at the same edge
  // as the reset of the other flops releases.
  rst_sample u_prst_sample (
    .clk           (pclk),
    .rst_n         (prst_sync_n),
    .sampled_rst_n (prst_seen_n)
  );

  assign state_enable = prst_seen_n | prst_sync_n;

  // clk reset seen in pclk
  rst_sync u_clk_side_sync (
    .clk         (pclk),
    .async_rst_n (async_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (clk_side_async_rst_n)
  );

  rst_sample u_clk_side_sample (
    .clk           (pclk),
    .rst_n         (clk_side_async_rst_n),
    .sampled_rst_n (clk_side_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Link to the clk side
  // ---------------------------------------------------------------------------

  // The toggles and the held command have no reset, so no reset changes what
  // the clk side reads. link tells the clk side that this side is out of
  // reset. It falls with prst_n, and while the clk side sees it low, the clk
  // side acknowledges a request without performing it.
  //
  // For a defined start, the request toggle is cleared at each edge at which
  // link_seen shows link low one edge earlier, and link rises only at the
  // edge after such an edge has passed outside this side's reset, so the
  // toggle never changes within one pclk period before a rise of link. link
  // falls with prst_n, between edges, and the toggle can still change at
  // the next edge (a master reset with the bridge may hold psel a little
  // longer). The clk side passes the toggle through one more stage than the
  // link, so it sees the fall of link before any toggle change made at or
  // after it, and performs no request sent at or after the assertion.
  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_link_cleared (
    .clk     (pclk),
    .rst_n   (prst_sync_n),
    .d       (link_cleared | !link_seen),
    .q       (link_cleared),
    .copy0_q (link_cleared_copies_unused[0]),
    .copy1_q (link_cleared_copies_unused[1]),
    .copy2_q (link_cleared_copies_unused[2])
  );

  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_link (
    .clk     (pclk),
    .rst_n   (prst_sync_n),
    .d       (link_cleared),
    .q       (link),
    .copy0_q (link_copies[0]),
    .copy1_q (link_copies[1]),
    .copy2_q (link_copies[2])
  );

  rst_sample u_link_sample (
    .clk           (pclk),
    .rst_n         (link),
    .sampled_rst_n (link_seen)
  );

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  // A transfer is taken in its setup phase. One first seen in its access
  // phase, after the reset of this side ends, is taken the same way. It is
  // sent once link_seen is high and the last request has been acknowledged.
  // Every input of send but the APB inputs comes from a flop that changes
  // only at pclk edges, so a reset decides at no edge whether the request
  // toggle and the held command are loaded.
  assign idle         = !pending & !ready;
  assign start        = idle & apb_psel;
  assign acknowledged = request_toggle == acknowledge_toggle;
  assign send         = start & clk_side_rst_n & link_seen & acknowledged;

  // While the clk side is in reset, a new transfer is refused here. One
  // already sent waits for the clk side's answer, which is an error if the
  // clk side was in reset when it took it.
  assign refuse = start & !clk_side_rst_n;
  assign answer = pending & acknowledged;

  assign request_next = !link_seen ? 1'b0 : (send ? !request_toggle : request_toggle);
  assign write_next   = send ? apb_pwrite : write_held;
  assign address_next = send ? apb_paddr : address_held;
  assign wdata_next   = send ? apb_pwdata : wdata_held;
  assign pending_next = send | (pending & !acknowledged);
  assign ready_next   = refuse | answer;

  always_comb begin
    slverr_next = 1'b0;
    rdata_next  = '0;

    if (refuse) begin
      slverr_next = 1'b1;
    end else if (answer) begin
      slverr_next = response_slverr;
      rdata_next  = response_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request (
    .clk     (pclk),
    .rst_n   (1'b1),
    .d       (request_next),
    .q       (request_toggle),
    .copy0_q (request_copies[0]),
    .copy1_q (request_copies[1]),
    .copy2_q (request_copies[2])
  );

  sync_tmr #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk         (pclk),
    .rst_n       (1'b1),
    .async_copy0 (acknowledge_copies[0]),
    .async_copy1 (acknowledge_copies[1]),
    .async_copy2 (acknowledge_copies[2]),
    .q           (acknowledge_toggle)
  );

  // Held command
  // The clk side reads these copies only while the request toggle differs
  // from its acknowledge, and they are loaded only when the two are equal.
  tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_write (
    .clk     (pclk),
    .rst_n   (1'b1),
    .d       (write_next),
    .q       (write_held),
    .copy0_q (write_copies[0]),
    .copy1_q (write_copies[1]),
    .copy2_q (write_copies[2])
  );

  tmr_reg #(
    .WIDTH       (12),
    .RESET_VALUE (12'h000)
  ) u_address (
    .clk     (pclk),
    .rst_n   (1'b1),
    .d       (address_next),
    .q       (address_held),
    .copy0_q (address_copies[0]),
    .copy1_q (address_copies[1]),
    .copy2_q (address_copies[2])
  );

  tmr_reg #(
    .WIDTH       (32),
    .RESET_VALUE (32'h0000_0000)
  ) u_wdata (
    .clk     (pclk),
    .rst_n   (1'b1),
    .d       (wdata_next),
    .q       (wdata_held),
    .copy0_q (wdata_copies[0]),
    .copy1_q (wdata_copies[1]),
    .copy2_q (wdata_copies[2])
  );

  // Response vote
  // The response settles two clk edges after the acknowledge, long before
  // the acknowledge has passed its synchronizer, so it needs none.
  tmr_voter #(
    .WIDTH (1)
  ) u_slverr_voter (
    .a (slverr_copies[0]),
    .b (slverr_copies[1]),
    .c (slverr_copies[2]),
    .y (response_slverr)
  );

  tmr_voter #(
    .WIDTH (32)
  ) u_rdata_voter (
    .a (rdata_copies[0]),
    .b (rdata_copies[1]),
    .c (rdata_copies[2]),
    .y (response_rdata)
  );

  // ---------------------------------------------------------------------------
  // State and APB outputs
  // ---------------------------------------------------------------------------

  // Transfer state, without reset: cleared through state_enable
  tmr_reg #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_state (
    .clk     (pclk),
    .rst_n   (1'b1),
    .d       (state_enable ? {pending_next, ready_next} : 2'b00),
    .q       ({pending, ready}),
    .copy0_q (state_copies_unused[0]),
    .copy1_q (state_copies_unused[1]),
    .copy2_q (state_copies_unused[2])
  );

  // Every APB output comes from a flop of this side's own reset, which loads
  // the same answer as the transfer state and is 0 from the fall of prst_n
  tmr_reg #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_answer (
    .clk     (pclk),
    .rst_n   (prst_sync_n),
    .d       (state_enable ? {ready_next, slverr_next} : 2'b00),
    .q       ({answer_ready, answer_slverr}),
    .copy0_q (answer_copies_unused[0]),
    .copy1_q (answer_copies_unused[1]),
    .copy2_q (answer_copies_unused[2])
  );

  tmr_reg #(
    .WIDTH       (32),
    .RESET_VALUE (32'h0000_0000)
  ) u_rdata (
    .clk     (pclk),
    .rst_n   (prst_sync_n),
    .d       (state_enable ? rdata_next : 32'h0000_0000),
    .q       (rdata),
    .copy0_q (rdata_copies_unused[0]),
    .copy1_q (rdata_copies_unused[1]),
    .copy2_q (rdata_copies_unused[2])
  );

  assign penable_unused = apb_penable;

  assign apb_pready  = answer_ready;
  assign apb_pslverr = answer_slverr;
  assign apb_prdata  = rdata;

endmodule
