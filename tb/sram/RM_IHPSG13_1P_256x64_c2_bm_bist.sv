// -----------------------------------------------------------------------------
// RM_IHPSG13_1P_256x64_c2_bm_bist.sv : 256x64 SRAM model with bit error injection
// -----------------------------------------------------------------------------
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  import icache_tb_pkg::*;

  localparam int ADDR_W = 8;
  localparam int DATA_W = 64;

  logic [DATA_W-1:0] memory [2**ADDR_W];
  logic [DATA_W-1:0] read_word;
  string             path = "";
  int unsigned       seen_inject = 0;
  int unsigned       seen_stuck = 0;
  bit                stuck_here = 1'b0;
  longint unsigned   edges = 0;

  // BIST multiplexer, as in the kit's model
  wire              clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire              enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire              write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire              read   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDR_W-1:0] addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_W-1:0] din    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [DATA_W-1:0] mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [DATA_W-1:0] stuck_filter(int unsigned address, logic [DATA_W-1:0] word);
    if (stuck_here && address == stuck_address) begin
      return (word & ~stuck_mask[DATA_W-1:0]) | (stuck_value[DATA_W-1:0] & stuck_mask[DATA_W-1:0]);
    end
    return word;
  endfunction

  always @(posedge clock) begin
    logic [DATA_W-1:0] word;

    // Injection requests from the bench
    if (inject_serial != seen_inject) begin
      seen_inject = inject_serial;
      if (inject_address < 2**ADDR_W && path_matches(path, inject_path)) begin
        memory[inject_address] = memory[inject_address] ^ inject_flip[DATA_W-1:0];
      end
    end
    if (stuck_serial != seen_stuck) begin
      seen_stuck = stuck_serial;
      stuck_here = path_matches(path, stuck_path) && stuck_mask != '0;
    end

    // Access checks of the bench package
    edges++;
    macro_write_through(path, enable, write, read, addr);

    // Write, with write-through when read is also enabled
    if (enable == 1'b1 && write == 1'b1) begin
      word = (memory[addr] & ~mask) | (din & mask);
      memory[addr] <= word;
      if (read == 1'b1) begin
        read_word <= stuck_filter(addr, word);
      end
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_word <= stuck_filter(addr, memory[addr]);
    end
  end

  assign A_DOUT = read_word;

endmodule
