// -----------------------------------------------------------------------------
// icache_tb_pkg.sv : shared state of the instruction cache testbench
// -----------------------------------------------------------------------------
package icache_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and run state
  // ---------------------------------------------------------------------------
  localparam int PORTS          = 4;
  localparam int MAX_DEPTH      = 10;
  localparam int STALE_LIMIT    = 3;
  localparam int LATENCY_LIMIT  = 6;
  localparam int MESSAGE_LIMIT  = 30;

  longint unsigned cycle = 0;
  int unsigned failures = 0;
  int unsigned messages = 0;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (messages < MESSAGE_LIMIT) begin
      messages++;
      $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    if (verbose) begin
      $display("NOTE %t cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memory image
  // ---------------------------------------------------------------------------
  // Every line's content is a function of its line address and of the
  // number of stores that the snoop source has made to it. The arrival
  // cycle of each store is kept to judge stale deliveries.
  int unsigned line_version [int unsigned];
  longint unsigned store_arrival [longint unsigned];

  function automatic int unsigned version_of(int unsigned line);
    if (line_version.exists(line)) begin
      return line_version[line];
    end
    return 0;
  endfunction

  function automatic longint unsigned version_key(int unsigned line, int unsigned version);
    return (longint'(line) << 20) | longint'(version);
  endfunction

  function automatic void store_line(int unsigned line, longint unsigned arrival);
    int unsigned version;
    version = version_of(line) + 1;
    line_version[line] = version;
    store_arrival[version_key(line, version)] = arrival;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // RV32 opcodes that the predecode bits describe
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_JAL    = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR   = 7'b1100111;
  localparam logic [6:0] OPCODE_ADDI   = 7'b0010011;

  function automatic logic [31:0] instruction(int unsigned line, int unsigned index,
                                              int unsigned version);
    logic [31:0] select;
    logic [31:0] word;
    logic [2:0]  branch_funct3 [6];
    branch_funct3 = '{3'b000, 3'b001, 3'b100, 3'b101, 3'b110, 3'b111};
    select = mix32((line << 2) ^ index ^ (version * 32'h9e37_79b9) ^ 32'h5bd1_e995);
    word = mix32(select ^ 32'h27d4_eb2f);
    case (select[3:0])
      4'd0, 4'd1: begin
        word[6:0] = OPCODE_BRANCH;
        word[14:12] = branch_funct3[select[7:4] % 6];
      end
      4'd2: begin
        word[6:0] = OPCODE_JAL;
      end
      4'd3: begin
        word[6:0] = OPCODE_JALR;
      end
      default: begin
        if (word[6:0] == OPCODE_BRANCH || word[6:0] == OPCODE_JAL || word[6:0] == OPCODE_JALR) begin
          word[6:0] = OPCODE_ADDI;
        end
      end
    endcase
    return word;
  endfunction

  function automatic logic [127:0] line_data(int unsigned line, int unsigned version);
    logic [127:0] data;
    for (int index = 0; index < 4; index++) begin
      data[32*index +: 32] = instruction(line, index, version);
    end
    return data;
  endfunction

  // Two bits per instruction from the opcode alone: [2i] conditional
  // branch, [2i+1] JAL or JALR
  function automatic logic [7:0] predecode(logic [127:0] data);
    logic [7:0] bits;
    logic [6:0] opcode;
    for (int index = 0; index < 4; index++) begin
      opcode = data[32*index +: 7];
      bits[2*index]     = (opcode == OPCODE_BRANCH);
      bits[2*index + 1] = (opcode == OPCODE_JAL) || (opcode == OPCODE_JALR);
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Address regions
  // ---------------------------------------------------------------------------
  // Lines in the top megabyte of each 128 MB window answer with an AXI
  // error (DECERR in its upper half, else SLVERR), so they are never cached.
  function automatic logic [1:0] region_response(int unsigned line);
    if (line[22:16] == 7'h7f) begin
      return line[15] ? 2'b11 : 2'b10;
    end
    return 2'b00;
  endfunction

  function automatic int unsigned line_of(logic [31:0] address);
    return int'(address[31:4]);
  endfunction

  function automatic int unsigned set_of_line(int unsigned line);
    return line & 32'hff;
  endfunction

  // Line address from window base, tag and set
  function automatic int unsigned make_line(int unsigned base, int unsigned tag, int unsigned set);
    return (base << 23) | ((tag & 32'h7fff) << 8) | (set & 32'hff);
  endfunction

  // ---------------------------------------------------------------------------
  // Cache configuration as the bench last wrote it
  // ---------------------------------------------------------------------------
  int unsigned window_base = 0;

  function automatic bit in_window(int unsigned line);
    return (line >> 23) == window_base;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI memory model controls and record
  // ---------------------------------------------------------------------------
  int unsigned axi_latency_min = 4;
  int unsigned axi_latency_max = 30;
  int unsigned axi_arready_percent = 80;
  int unsigned axi_rvalid_percent = 85;
  int unsigned axi_exokay_percent = 10;
  int unsigned axi_stray_percent = 0;
  bit axi_hold [int unsigned];
  logic [1:0] axi_transient_error [int unsigned];
  int unsigned axi_reads [int unsigned];
  longint unsigned axi_error_done [int unsigned];
  int unsigned axi_total_reads = 0;
  int unsigned axi_error_reads = 0;
  int unsigned axi_outstanding = 0;
  int unsigned axi_max_outstanding = 0;
  longint unsigned axi_last_done [int unsigned];
  int unsigned axi_read_serial [int unsigned];

  function automatic int unsigned reads_of(int unsigned line);
    if (axi_reads.exists(line)) begin
      return axi_reads[line];
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Fetch port controls and record
  // ---------------------------------------------------------------------------
  typedef enum int {
    PORT_IDLE,
    PORT_DIRECTED,
    PORT_RANDOM
  } port_mode_t;

  typedef struct {
    logic [31:0] address;
    bit          measure;
  } request_t;

  port_mode_t port_mode [PORTS] = '{default: PORT_IDLE};
  request_t directed [PORTS][$];
  int unsigned ready_percent [PORTS] = '{default: 100};
  int unsigned valid_percent [PORTS] = '{default: 100};
  bit flush_request [PORTS] = '{default: 1'b0};

  // Random stream: a pool of lines from a first line
  int unsigned pool_first [PORTS] = '{default: 0};
  int unsigned pool_lines [PORTS] = '{default: 64};
  int unsigned jump_percent = 10;
  int unsigned outside_percent = 0;
  int unsigned error_percent = 0;
  int unsigned flush_per_mille = 0;
  int unsigned withdraw_percent = 2;

  int unsigned accepted [PORTS] = '{default: 0};
  int unsigned delivered [PORTS] = '{default: 0};
  int unsigned pending [PORTS] = '{default: 0};
  int unsigned errors_seen [PORTS] = '{default: 0};
  int unsigned flushes [PORTS] = '{default: 0};
  int unsigned measured_latency_max = 0;
  int unsigned measured_latency_min = 1000;
  int unsigned measured_count = 0;
  int unsigned stale_max = 0;
  int unsigned stale_count = 0;
  int unsigned depth_limit = MAX_DEPTH;
  bit depth_known = 1'b0;
  longint unsigned last_delivery [PORTS] = '{default: 0};
  logic [127:0] last_data [PORTS];
  bit last_error [PORTS] = '{default: 1'b0};
  int unsigned last_latency [PORTS] = '{default: 0};
  bit port_quiet [PORTS] = '{default: 1'b1};
  bit allow_withdraw = 1'b0;

  // Window of delivery counting for the throughput figures
  bit count_window = 1'b0;
  int unsigned window_groups = 0;

  // Lines recently requested, the snoop source's targets
  int unsigned recent_lines [$];

  function automatic void remember_line(int unsigned line);
    recent_lines.push_back(line);
    if (recent_lines.size() > 32) begin
      void'(recent_lines.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Snoop source controls and record
  // ---------------------------------------------------------------------------
  int unsigned snoop_queue [$];
  int unsigned snoop_percent = 0;
  int unsigned snoop_wait_limit = 1;
  int unsigned snoops_sent = 0;
  int unsigned snoop_stalls = 0;
  int unsigned snoop_wait_max = 0;
  bit snoop_busy = 1'b0;

  // ---------------------------------------------------------------------------
  // SRAM error injection
  // ---------------------------------------------------------------------------
  // The SRAM models compare their own instance path with inject_path: every
  // word of the pattern must appear in the path, in order. A flip is applied
  // once to the stored word when inject_serial changes; a stuck mask acts on
  // every read of its word until it is cleared.
  string inject_path = "";
  int unsigned inject_address = 0;
  logic [63:0] inject_flip = '0;
  int unsigned inject_serial = 0;

  string stuck_path = "";
  int unsigned stuck_address = 0;
  logic [63:0] stuck_mask = '0;
  logic [63:0] stuck_value = '0;
  int unsigned stuck_serial = 0;

  // Instance paths are compared with brackets, dots, slashes, escapes and
  // underscores removed, so that one pattern finds a macro in the RTL and
  // in a netlist whose hierarchy was flattened
  function automatic string squeeze(string text);
    string result;
    byte   character;
    result = "";
    for (int index = 0; index < text.len(); index++) begin
      character = text[index];
      if (character != "[" && character != "]" && character != "." && character != "/" &&
          character != 8'h5c && character != "_" && character != " ") begin
        result = {result, text.substr(index, index)};
      end
    end
    return result;
  endfunction

  function automatic int find_from(string text, string word, int from);
    for (int index = from; index + word.len() <= text.len(); index++) begin
      if (text.substr(index, index + word.len() - 1) == word) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic bit path_matches(string path, string pattern);
    string flat;
    string word;
    int position;
    int start;
    if (pattern.len() == 0) begin
      return 1'b0;
    end
    flat = squeeze(path);
    position = 0;
    start = 0;
    for (int index = 0; index <= pattern.len(); index++) begin
      if (index == pattern.len() || pattern[index] == " ") begin
        if (index > start) begin
          word = squeeze(pattern.substr(start, index - 1));
          position = find_from(flat, word, position);
          if (position < 0) begin
            return 1'b0;
          end
          position = position + word.len();
        end
        start = index + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic void flip_bits(string path, int unsigned address, logic [63:0] mask);
    inject_path = path;
    inject_address = address;
    inject_flip = mask;
    inject_serial++;
  endfunction

  function automatic void set_stuck(string path, int unsigned address, logic [63:0] mask,
                                    logic [63:0] value);
    stuck_path = path;
    stuck_address = address;
    stuck_mask = mask;
    stuck_value = value;
    stuck_serial++;
  endfunction

  // ---------------------------------------------------------------------------
  // SRAM access checks
  // ---------------------------------------------------------------------------
  // A data macro and its companion hold the data and the parity and
  // predecode bits of the same words, and the data bank gives them one
  // enable, write and address (Instruction cache specification, section
  // Memories, Macros): at every clock edge both make the same access.
  // Each model reports its access, counted by its own clock edges; the
  // second of a pair to report an edge compares the two. Words with an
  // unknown bit are counted and not compared.
  typedef struct {
    longint unsigned clock_edge;
    logic [11:0]     access;
    string           path;
  } macro_access_t;

  macro_access_t   pair_data [string];
  macro_access_t   pair_companion [string];
  longint unsigned pair_compares = 0;
  longint unsigned pair_unknown = 0;

  // Pair key: the squeezed instance path without its last two levels
  function automatic string pair_key(string path, bit companion);
    string flat;
    string suffix;
    int    position;
    flat = squeeze(path);
    suffix = companion ? "ucompanionumacro" : "udataumacro";
    position = -1;
    for (int index = 0; index + suffix.len() <= flat.len(); index++) begin
      if (flat.substr(index, index + suffix.len() - 1) == suffix) begin
        position = index;
      end
    end
    if (position < 0 || position + suffix.len() != flat.len()) begin
      return "";
    end
    return flat.substr(0, position - 1);
  endfunction

  function automatic void macro_access(string path, bit companion, longint unsigned clock_edge,
                                       logic enable, logic write, logic read,
                                       logic [8:0] address);
    string         key;
    macro_access_t own;
    macro_access_t other;
    bit            found;
    key = pair_key(path, companion);
    if (key.len() == 0) begin
      fail($sformatf("macro pair check: %s is not named as a data macro or companion of a data bank", path));
      return;
    end
    own.clock_edge = clock_edge;
    own.path = path;
    own.access = {enable, enable & write, enable & read, enable ? address : 9'd0};
    if (companion) begin
      pair_companion[key] = own;
      found = pair_data.exists(key);
      if (found) other = pair_data[key];
    end else begin
      pair_data[key] = own;
      found = pair_companion.exists(key);
      if (found) other = pair_companion[key];
    end
    if (found && other.clock_edge == clock_edge) begin
      if ($isunknown(own.access) || $isunknown(other.access)) begin
        pair_unknown++;
      end else begin
        pair_compares++;
        if (own.access !== other.access) begin
          fail($sformatf("macro pair check: at clock edge %0d %s has enable %b write %b read %b address %0d, %s has enable %b write %b read %b address %0d",
                         clock_edge, own.path, own.access[11], own.access[10], own.access[9],
                         own.access[8:0], other.path, other.access[11], other.access[10],
                         other.access[9], other.access[8:0]));
        end
      end
    end
  endfunction

  // At the end of a run: every data macro was paired and compared
  function automatic void macro_pair_report();
    int unsigned unpaired;
    unpaired = 0;
    foreach (pair_data[key]) begin
      if (!pair_companion.exists(key)) unpaired++;
    end
    foreach (pair_companion[key]) begin
      if (!pair_data.exists(key)) unpaired++;
    end
    $display("MACRO PAIRS %0d data macros, %0d companions, %0d edges compared, %0d with an unknown bit",
             pair_data.num(), pair_companion.num(), pair_compares, pair_unknown);
    if (unpaired != 0) begin
      fail($sformatf("macro pair check: %0d macros without their pair", unpaired));
    end
    if (pair_data.num() != 0 && pair_compares == 0) begin
      fail("macro pair check: no clock edge compared");
    end
  endfunction

  // A write with the read enable also high is a write-through in the kit's
  // macros; every macro access of the design reads or writes, never both
  // (Instruction cache specification, section Memories, Macros)
  function automatic void macro_write_through(string path, logic enable, logic write,
                                              logic read, int unsigned address);
    if (enable === 1'b1 && write === 1'b1 && read === 1'b1) begin
      fail($sformatf("macro check: %s written at address %0d with its read enable high (write-through)",
                     path, address));
    end
  endfunction

endpackage
