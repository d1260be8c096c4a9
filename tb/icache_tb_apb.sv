// -----------------------------------------------------------------------------
// icache_tb_apb.sv : APB3 master for the register tests
// -----------------------------------------------------------------------------
module icache_tb_apb (
  input  logic        pclk,
  input  logic        prst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import icache_tb_pkg::*;

  localparam int TIMEOUT = 200;

  int unsigned transfers = 0;
  int unsigned wait_states = 0;
  realtime     access_edge = 0;
  bit          hold_in_reset = 1'b0;

  // psel left high by a transfer for the next one
  bit          selected = 1'b0;
  realtime     held_edge = 0;
  realtime     last_edge = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // A transfer that keeps psel high must be followed by a setup phase in
  // the next cycle, or the bridge would take the held transfer again.
  always @(posedge pclk) begin
    last_edge = $realtime;
    if (selected && $realtime > held_edge) begin
      fail("APB psel held high after pready with no transfer following");
      selected = 1'b0;
    end
  end

  // Outputs are 0 while the APB side is in reset
  always @(posedge pclk) begin
    if (prst_n !== 1'b1 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0)) begin
      fail($sformatf("APB outputs during prst_n: pready %b pslverr %b prdata %08h", pready, pslverr, prdata));
    end
  end

  // One transfer. A prst_n during it resets this master too, unless
  // hold_in_reset is set: the transfer is then dropped and aborted returns 1.
  // wait_states gives the access-phase cycles before pready, and access_edge
  // the rising edge that starts the access phase. With hold_select the task
  // returns at pready with psel still high, and the caller must start the
  // next transfer at once, so that its setup phase follows without an idle
  // cycle.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit slverr, output bit aborted,
                          input bit hold_select = 1'b0);
    int waited;
    read_data = '0;
    slverr = 1'b0;
    aborted = 1'b0;

    @(negedge pclk);
    if (selected && last_edge != held_edge) begin
      fail($sformatf("APB %03h: setup phase not in the cycle after the previous pready", address));
    end
    selected = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    access_edge = $realtime;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk or negedge prst_n);
      if (prst_n !== 1'b1 && !hold_in_reset) begin
        aborted = 1'b1;
        break;
      end
      if (prst_n !== 1'b1) begin
        waited++;
        continue;
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        slverr = pslverr;
        if ((write || pslverr) && prdata !== '0) begin
          fail($sformatf("APB %03h: prdata %08h on a write or an error", address, prdata));
        end
        if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
          fail($sformatf("APB %03h: pslverr is %b", address, pslverr));
        end
        break;
      end
      if (pready !== 1'b0) begin
        fail($sformatf("APB %03h: pready is %b", address, pready));
      end
      waited++;
      if (waited > TIMEOUT && !hold_in_reset) begin
        fail($sformatf("APB %03h: no pready in %0d pclk cycles", address, TIMEOUT));
        aborted = 1'b1;
        break;
      end
    end
    wait_states = waited;
    if (aborted) begin
      psel = 1'b0;
      penable = 1'b0;
    end else if (hold_select) begin
      selected = 1'b1;
      held_edge = $realtime;
      transfers++;
    end else begin
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      transfers++;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit slverr);
    logic [31:0] unused;
    bit aborted;
    transfer(1'b1, address, data, unused, slverr, aborted);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit slverr);
    bit aborted;
    transfer(1'b0, address, '0, data, slverr, aborted);
  endtask

endmodule
