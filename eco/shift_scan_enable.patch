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
+# SRAM enable holds, which are all on clk. The tester drives it against clk.
+set_input_delay  {*}$clk_edge -max 20.0 [get_ports scan_en]
+set_input_delay  {*}$clk_edge -min 0.0  [get_ports scan_en]
+
 # =============================================================================
 # pclk: scan chain 15 and APB3
 # =============================================================================
@@ -135,3 +140,8 @@ set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk]  -to [get_clocks
 set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pclk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
 set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
+
+# The tester runs both shift clocks from one period and drives scan_en
+# against clk, so scan_en must reach the pclk registers of chain 15 within
+# one shift period of that clk edge, as it reaches the clk registers.
+set_max_delay -ignore_clock_latency 50.0 -from [get_ports scan_en] -to [get_clocks pclk]
