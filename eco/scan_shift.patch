diff --git a/tests/scan/icache_scan_tb.sv b/tests/scan/icache_scan_tb.sv
--- a/tests/scan/icache_scan_tb.sv
+++ b/tests/scan/icache_scan_tb.sv
@@ -3,6 +3,80 @@
 // -----------------------------------------------------------------------------
 `timescale 1ns / 1ps
 
+// Counts of the SRAM enable check, keyed by macro instance
+package icache_scan_enable_pkg;
+  int shift_edges   [string];
+  int high_edges    [string];
+  int unknown_edges [string];
+  int high_rises    [string];
+endpackage
+
+// Bound into every SRAM macro. A_MEN must stay low while scan_en is high,
+// or the macro is accessed at addresses that the shifted flops pick.
+module icache_scan_enable_check (
+  input logic clk,
+  input logic pclk,
+  input logic scan_en,
+  input logic enable
+);
+  import icache_scan_enable_pkg::*;
+
+  localparam int PRINT_LIMIT = 3;
+
+  string macro;
+  int    printed = 0;
+
+  // Macro path, without this checker's instance name
+  initial begin
+    string path;
+    int    last;
+
+    path = $sformatf("%m");
+    last = path.len();
+    for (int index = 0; index < path.len(); index++) begin
+      if (path[index] == ".") begin
+        last = index;
+      end
+    end
+    macro = path.substr(0, last - 1);
+    shift_edges[macro] = 0;
+    high_edges[macro] = 0;
+    unknown_edges[macro] = 0;
+    high_rises[macro] = 0;
+  end
+
+  function automatic void report(input string seen);
+    printed++;
+    if (printed <= PRINT_LIMIT) begin
+      $display("SCAN FAIL memory enable of %s %s while scan_en is high, at %0.1f ns",
+               macro, seen, $realtime);
+    end
+  endfunction
+
+  // Every edge of both shift clocks, sampled before the flops move
+  always @(posedge clk or negedge clk or posedge pclk or negedge pclk) begin
+    if (scan_en === 1'b1) begin
+      shift_edges[macro]++;
+      if (enable === 1'b1) begin
+        high_edges[macro]++;
+        report("is 1 at a shift clock edge");
+      end else if (enable !== 1'b0) begin
+        unknown_edges[macro]++;
+        report($sformatf("is %b at a shift clock edge", enable));
+      end
+    end
+  end
+
+  // Rises between edges, to 1 or X
+  always @(posedge enable) begin
+    if (scan_en === 1'b1) begin
+      high_rises[macro]++;
+      report($sformatf("rises to %b", enable));
+    end
+  end
+
+endmodule
+
 module icache_scan_tb;
 
   localparam int CHAIN_COUNT = 16;
@@ -139,6 +213,69 @@
   );
 
   // ---------------------------------------------------------------------------
+  // SRAM enables in shift
+  // ---------------------------------------------------------------------------
+  localparam int MACRO_COUNT = 11;
+
+  // Bound by module, so RTL and netlist instance names both work
+  bind RM_IHPSG13_1P_512x64_c2_bm_bist icache_scan_enable_check u_scan_enable_check (
+    .clk     (icache_scan_tb.clk),
+    .pclk    (icache_scan_tb.pclk),
+    .scan_en (icache_scan_tb.scan_en),
+    .enable  (A_MEN)
+  );
+
+  bind RM_IHPSG13_1P_512x16_c2_bm_bist icache_scan_enable_check u_scan_enable_check (
+    .clk     (icache_scan_tb.clk),
+    .pclk    (icache_scan_tb.pclk),
+    .scan_en (icache_scan_tb.scan_en),
+    .enable  (A_MEN)
+  );
+
+  bind RM_IHPSG13_1P_256x64_c2_bm_bist icache_scan_enable_check u_scan_enable_check (
+    .clk     (icache_scan_tb.clk),
+    .pclk    (icache_scan_tb.pclk),
+    .scan_en (icache_scan_tb.scan_en),
+    .enable  (A_MEN)
+  );
+
+  // One line a macro, and the number of faults
+  function automatic int enable_report();
+    int faults;
+    int found;
+
+    faults = 0;
+    found = icache_scan_enable_pkg::shift_edges.num();
+    foreach (icache_scan_enable_pkg::shift_edges[macro]) begin
+      int edges;
+      int highs;
+      int unknowns;
+      int rises;
+
+      edges = icache_scan_enable_pkg::shift_edges[macro];
+      highs = icache_scan_enable_pkg::high_edges[macro];
+      unknowns = icache_scan_enable_pkg::unknown_edges[macro];
+      rises = icache_scan_enable_pkg::high_rises[macro];
+      if (edges == 0 || highs != 0 || unknowns != 0 || rises != 0) begin
+        faults++;
+        $display("SCAN FAIL memory enable of %s: 1 at %0d, X at %0d of %0d shift edges, %0d rises",
+                 macro, highs, unknowns, edges, rises);
+      end else begin
+        $display("SCAN memory enable of %s: low at all %0d shift edges", macro, edges);
+      end
+    end
+
+    if (found != MACRO_COUNT) begin
+      faults++;
+      $display("SCAN FAIL memory enable check: %0d SRAM macros found, %0d expected", found,
+               MACRO_COUNT);
+    end else begin
+      $display("SCAN memory enable check: %0d SRAM macros found", found);
+    end
+    return faults;
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Pattern
   // ---------------------------------------------------------------------------
 
@@ -162,6 +299,7 @@
   // Shift
   // ---------------------------------------------------------------------------
   int error_count = 0;
+  int enable_faults = 0;
   int checked_bits [CHAIN_COUNT];
 
   // Only the chains of one clock move in each phase, and the other clock
@@ -254,8 +392,9 @@
       end
     end
 
-    if (error_count != 0) begin
-      $error("SCAN FAIL %0d mismatches", error_count);
+    enable_faults = enable_report();
+    if (error_count != 0 || enable_faults != 0) begin
+      $error("SCAN FAIL %0d mismatches, %0d memory enable faults", error_count, enable_faults);
       $finish;
     end
 
@@ -263,7 +402,7 @@
       $display("SCAN chain %0d: %0d flops on %s, %0d bits checked", chain, chain_length[chain],
                domain_name[chain_domain[chain]], checked_bits[chain]);
     end
-    $display("SCAN PASS %0d chains", CHAIN_COUNT);
+    $display("SCAN PASS %0d chains, %0d SRAM enables low in shift", CHAIN_COUNT, MACRO_COUNT);
     $finish;
   end
 
