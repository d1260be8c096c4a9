diff --git a/constraints/icache_shift.sdc b/constraints/icache_shift.sdc
--- a/constraints/icache_shift.sdc
+++ b/constraints/icache_shift.sdc
@@ -20,11 +20,11 @@ set_timing_derate -late  1.05
 # Test mode pins
 # =============================================================================
 
-# Shift mode: the tester holds scan_mode and scan_en high for the whole shift,
-# so every flop takes its scan input and the reset pins reach the flops
-# directly through the synchronizer bypass.
+# Shift mode: the tester holds scan_mode high, so the reset pins reach the
+# flops directly through the synchronizer bypass. scan_en is high for the
+# whole shift and is timed as a pin that the tester changes between shift
+# and capture (below), because it also holds the SRAM enables low.
 set_case_analysis 1 [get_ports scan_mode]
-set_case_analysis 1 [get_ports scan_en]
 
 # =============================================================================
 # Port groups
@@ -102,6 +102,11 @@ set_input_delay  {*}$clk_edge -min 0.0  $clk_inputs
 set_output_delay {*}$clk_edge -max 20.0 $clk_outputs
 set_output_delay {*}$clk_edge -min 0.0  $clk_outputs
 
+# scan_en reaches the scan flops and clock gates of both clocks and the
+# SRAM enable holds, which are all on clk
+set_input_delay  {*}$clk_edge -max 20.0 [get_ports scan_en]
+set_input_delay  {*}$clk_edge -min 0.0  [get_ports scan_en]
+
 # =============================================================================
 # pclk: scan chain 15 and APB3
 # =============================================================================
@@ -114,6 +119,9 @@ set_input_delay  {*}$pclk_edge -min 0.0  $pclk_inputs
 set_output_delay {*}$pclk_edge -max 20.0 $pclk_outputs
 set_output_delay {*}$pclk_edge -min 0.0  $pclk_outputs
 
+set_input_delay  {*}$pclk_edge -max 20.0 -add_delay [get_ports scan_en]
+set_input_delay  {*}$pclk_edge -min 0.0  -add_delay [get_ports scan_en]
+
 # =============================================================================
 # Asynchronous resets
 # =============================================================================
@@ -135,3 +143,8 @@ set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk]  -to [get_clocks
 set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pclk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
 set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
+
+# The tester changes scan_en against each shift clock in turn, so each
+# clock's registers take it only against their own clock, never across.
+set_false_path -from [get_clocks clk]  -through [get_ports scan_en] -to [get_clocks pclk]
+set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
