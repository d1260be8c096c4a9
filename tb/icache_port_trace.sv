// -----------------------------------------------------------------------------
// icache_port_trace.sv : output ports of icache at every clock edge
// -----------------------------------------------------------------------------
// With +port_trace=FILE, FILE gets one line at each rising edge of clk and
// FILE.pclk one at each rising edge of pclk, with the outputs of that clock
// domain as they stand just before the edge. The two clocks can rise at one
// time step, so their lines go to separate files to keep each file's order
// fixed. Bound into icache below, through its port names alone, so that it
// builds against any version of the RTL with the same ports.
module icache_port_trace (
  input logic         clk,
  input logic         pclk,
  input logic [15:0]  scan_out,

  input logic         fetch0_req_ready,
  input logic         fetch0_rsp_valid,
  input logic [127:0] fetch0_rsp_data,
  input logic [7:0]   fetch0_rsp_predecode,
  input logic         fetch0_rsp_error,
  input logic         fetch1_req_ready,
  input logic         fetch1_rsp_valid,
  input logic [127:0] fetch1_rsp_data,
  input logic [7:0]   fetch1_rsp_predecode,
  input logic         fetch1_rsp_error,
  input logic         fetch2_req_ready,
  input logic         fetch2_rsp_valid,
  input logic [127:0] fetch2_rsp_data,
  input logic [7:0]   fetch2_rsp_predecode,
  input logic         fetch2_rsp_error,
  input logic         fetch3_req_ready,
  input logic         fetch3_rsp_valid,
  input logic [127:0] fetch3_rsp_data,
  input logic [7:0]   fetch3_rsp_predecode,
  input logic         fetch3_rsp_error,

  input logic         axi_arvalid,
  input logic [1:0]   axi_arid,
  input logic [31:0]  axi_araddr,
  input logic [7:0]   axi_arlen,
  input logic [2:0]   axi_arsize,
  input logic [1:0]   axi_arburst,
  input logic         axi_arlock,
  input logic [3:0]   axi_arcache,
  input logic [2:0]   axi_arprot,
  input logic         axi_rready,
  input logic         snoop_ready,

  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  int              clk_file = 0;
  int              pclk_file = 0;
  longint unsigned clk_edge = 0;
  longint unsigned pclk_edge = 0;

  // Trace files
  initial begin
    string name;
    if ($value$plusargs("port_trace=%s", name)) begin
      clk_file = $fopen(name, "w");
      pclk_file = $fopen({name, ".pclk"}, "w");
      if (clk_file == 0 || pclk_file == 0) begin
        $error("port trace: cannot open %s or %s.pclk", name, name);
      end
    end
  end

  final begin
    if (clk_file != 0) begin
      $fclose(clk_file);
    end
    if (pclk_file != 0) begin
      $fclose(pclk_file);
    end
  end

  // clk domain: edge, scan, four fetch ports, AXI read, snoop
  always @(posedge clk) begin
    clk_edge++;
    if (clk_file != 0) begin
      $fdisplay(clk_file, "%0d scan %h | %b %b %b %h %h | %b %b %b %h %h | %b %b %b %h %h | %b %b %b %h %h | ar %b %h %h %h %h %h %b %h %h r %b | snoop %b",
                clk_edge, scan_out,
                fetch0_req_ready, fetch0_rsp_valid, fetch0_rsp_error, fetch0_rsp_predecode, fetch0_rsp_data,
                fetch1_req_ready, fetch1_rsp_valid, fetch1_rsp_error, fetch1_rsp_predecode, fetch1_rsp_data,
                fetch2_req_ready, fetch2_rsp_valid, fetch2_rsp_error, fetch2_rsp_predecode, fetch2_rsp_data,
                fetch3_req_ready, fetch3_rsp_valid, fetch3_rsp_error, fetch3_rsp_predecode, fetch3_rsp_data,
                axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock,
                axi_arcache, axi_arprot, axi_rready, snoop_ready);
    end
  end

  // pclk domain: edge, APB response
  always @(posedge pclk) begin
    pclk_edge++;
    if (pclk_file != 0) begin
      $fdisplay(pclk_file, "%0d apb %h %b %b", pclk_edge, apb_prdata, apb_pready, apb_pslverr);
    end
  end

endmodule

bind icache icache_port_trace u_port_trace (.*);
