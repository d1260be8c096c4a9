diff --git a/rtl/data_bank.sv b/rtl/data_bank.sv
--- a/rtl/data_bank.sv
+++ b/rtl/data_bank.sv
@@ -48,21 +48,23 @@ module data_bank
                                     fill_group.byte_parity[8*half +: 8]};
 
     sram_data u_data (
-      .clk    (clk),
-      .enable (enable),
-      .write  (write),
-      .addr   (address),
-      .wdata  (data_wdata[half]),
-      .rdata  (data_rdata[half])
+      .clk     (clk),
+      .scan_en (scan_en),
+      .enable  (enable),
+      .write   (write),
+      .addr    (address),
+      .wdata   (data_wdata[half]),
+      .rdata   (data_rdata[half])
     );
 
     sram_companion u_companion (
-      .clk    (clk),
-      .enable (enable),
-      .write  (write),
-      .addr   (address),
-      .wdata  (companion_wdata[half]),
-      .rdata  (companion_rdata[half])
+      .clk     (clk),
+      .scan_en (scan_en),
+      .enable  (enable),
+      .write   (write),
+      .addr    (address),
+      .wdata   (companion_wdata[half]),
+      .rdata   (companion_rdata[half])
     );
   end
 
diff --git a/rtl/icache.sv b/rtl/icache.sv
--- a/rtl/icache.sv
+++ b/rtl/icache.sv
@@ -565,6 +565,7 @@ module icache
   snoop u_snoop (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .snoop_valid     (snoop_valid),
     .snoop_ready     (snoop_ready),
     .snoop_addr      (snoop_addr),
diff --git a/rtl/snoop.sv b/rtl/snoop.sv
--- a/rtl/snoop.sv
+++ b/rtl/snoop.sv
@@ -6,6 +6,7 @@ module snoop
 (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      scan_en,
 
   // Snoop port
   input  logic                      snoop_valid,
@@ -144,13 +145,14 @@ module snoop
   end
 
   sram_tag u_copy2 (
-    .clk    (clk),
-    .enable (access),
-    .write  (write),
-    .addr   (access_set),
-    .wdata  (write_data),
-    .mask   (write_mask),
-    .rdata  (copy2_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (access),
+    .write   (write),
+    .addr    (access_set),
+    .wdata   (write_data),
+    .mask    (write_mask),
+    .rdata   (copy2_rdata)
   );
 
   always_ff @(posedge clk) begin
diff --git a/rtl/sram_companion.sv b/rtl/sram_companion.sv
--- a/rtl/sram_companion.sv
+++ b/rtl/sram_companion.sv
@@ -3,6 +3,7 @@
 // -----------------------------------------------------------------------------
 module sram_companion (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [8:0]   addr,
@@ -10,11 +11,13 @@ module sram_companion (
   output logic [15:0]  rdata
 );
 
-  // Read when enabled and not writing. A_DLY is tied high and the BIST
-  // port is unused, as the macro's datasheet asks.
+  // Read when enabled and not writing. The enable is held low while
+  // scan_en is high, so the macro neither reads nor writes during shift.
+  // A_DLY is tied high and the BIST port is unused, as the macro's
+  // datasheet asks.
   RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (enable),
+    .A_MEN       (enable && !scan_en),
     .A_WEN       (write),
     .A_REN       (~write),
     .A_ADDR      (addr),
diff --git a/rtl/sram_data.sv b/rtl/sram_data.sv
--- a/rtl/sram_data.sv
+++ b/rtl/sram_data.sv
@@ -3,6 +3,7 @@
 // -----------------------------------------------------------------------------
 module sram_data (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [8:0]   addr,
@@ -10,11 +11,13 @@ module sram_data (
   output logic [63:0]  rdata
 );
 
-  // Read when enabled and not writing. A_DLY is tied high and the BIST
-  // port is unused, as the macro's datasheet asks.
+  // Read when enabled and not writing. The enable is held low while
+  // scan_en is high, so the macro neither reads nor writes during shift.
+  // A_DLY is tied high and the BIST port is unused, as the macro's
+  // datasheet asks.
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (enable),
+    .A_MEN       (enable && !scan_en),
     .A_WEN       (write),
     .A_REN       (~write),
     .A_ADDR      (addr),
diff --git a/rtl/sram_tag.sv b/rtl/sram_tag.sv
--- a/rtl/sram_tag.sv
+++ b/rtl/sram_tag.sv
@@ -3,6 +3,7 @@
 // -----------------------------------------------------------------------------
 module sram_tag (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -11,12 +12,14 @@ module sram_tag (
   output logic [63:0]  rdata
 );
 
-  // Read when enabled and not writing. A write changes only the bits whose
-  // mask bit is set, so one way's lane is written without reading the row.
+  // Read when enabled and not writing. The enable is held low while
+  // scan_en is high, so the macro neither reads nor writes during shift.
+  // A write changes only the bits whose mask bit is set, so one way's
+  // lane is written without reading the row.
   // A_DLY is tied high and the BIST port is unused, as the datasheet asks.
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (enable),
+    .A_MEN       (enable && !scan_en),
     .A_WEN       (write),
     .A_REN       (~write),
     .A_ADDR      (addr),
diff --git a/rtl/tag_pipe.sv b/rtl/tag_pipe.sv
--- a/rtl/tag_pipe.sv
+++ b/rtl/tag_pipe.sv
@@ -217,13 +217,14 @@ module tag_pipe
   assign stage1_d = issue_op;
 
   sram_tag u_tag (
-    .clk    (clk),
-    .enable (issue_possible || tag_write),
-    .write  (tag_write),
-    .addr   (issue_op.line[SET_W-1:0]),
-    .wdata  (tag_write_data),
-    .mask   (tag_write_mask),
-    .rdata  (tag_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (issue_possible || tag_write),
+    .write   (tag_write),
+    .addr    (issue_op.line[SET_W-1:0]),
+    .wdata   (tag_write_data),
+    .mask    (tag_write_mask),
+    .rdata   (tag_rdata)
   );
 
   tmr_reg #(
