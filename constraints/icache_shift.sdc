# -----------------------------------------------------------------------------
# icache_shift.sdc : scan shift mode constraints of the instruction cache
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]

set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# =============================================================================
# Test mode pins
# =============================================================================

# Shift mode: the tester holds scan_mode high, so the reset pins reach the
# flops directly through the synchronizer bypass. scan_en is high for the
# whole shift and is timed as a pin that the tester changes between shift
# and capture (below), because it also holds the SRAM enables low.
set_case_analysis 1 [get_ports scan_mode]

# =============================================================================
# Port groups
# =============================================================================

set fetch_inputs [get_ports {
  fetch*_req_valid  fetch*_req_addr[*]  fetch*_flush  fetch*_rsp_ready
}]
set fetch_outputs [get_ports {
  fetch*_req_ready  fetch*_rsp_valid  fetch*_rsp_data[*]
  fetch*_rsp_predecode[*]  fetch*_rsp_error
}]

set axi_inputs [get_ports {
  axi_arready  axi_rvalid  axi_rid[*]  axi_rdata[*]  axi_rresp[*]  axi_rlast
}]
set axi_outputs [get_ports {
  axi_arvalid  axi_arid[*]  axi_araddr[*]  axi_arlen[*]  axi_arsize[*]
  axi_arburst[*]  axi_arlock  axi_arcache[*]  axi_arprot[*]  axi_rready
}]

set snoop_inputs  [get_ports {snoop_valid snoop_addr[*]}]
set snoop_outputs [get_ports {snoop_ready}]

set apb_inputs [get_ports {
  apb_psel  apb_penable  apb_pwrite  apb_paddr[*]  apb_pwdata[*]
}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Chains 0 to 14 shift on clk, chain 15 on pclk
set clk_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set pclk_chains {15}
set clk_scan_inputs   [get_ports [lmap chain $clk_chains  {format {scan_in[%d]} $chain}]]
set clk_scan_outputs  [get_ports [lmap chain $clk_chains  {format {scan_out[%d]} $chain}]]
set pclk_scan_inputs  [get_ports [lmap chain $pclk_chains {format {scan_in[%d]} $chain}]]
set pclk_scan_outputs [get_ports [lmap chain $pclk_chains {format {scan_out[%d]} $chain}]]

set test_inputs [get_ports {scan_mode scan_en}]
set reset_inputs [get_ports {rst_n prst_n}]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat \
  $fetch_inputs $axi_inputs $snoop_inputs $apb_inputs \
  $clk_scan_inputs $pclk_scan_inputs $test_inputs $reset_inputs]

set_load 0.020 [concat \
  $fetch_outputs $axi_outputs $snoop_outputs $apb_outputs \
  $clk_scan_outputs $pclk_scan_outputs]

# =============================================================================
# Port timing references
# =============================================================================

# Port delays count from the mean clock arrival at the registers, which is
# the plain clock edge until the tree is built.
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# =============================================================================
# clk: scan chains 0 to 14 and the functional ports
# =============================================================================

# The tester drives and samples every pin 40% of the shift period away from
# the clock edge, functional pins included.
set clk_inputs  [concat $fetch_inputs $axi_inputs $snoop_inputs $clk_scan_inputs]
set clk_outputs [concat $fetch_outputs $axi_outputs $snoop_outputs $clk_scan_outputs]

set_input_delay  {*}$clk_edge -max 20.0 $clk_inputs
set_input_delay  {*}$clk_edge -min 0.0  $clk_inputs
set_output_delay {*}$clk_edge -max 20.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0  $clk_outputs

# scan_en reaches the scan flops and clock gates of both clocks and the
# SRAM enable holds, which are all on clk. The tester drives it against clk.
set_input_delay  {*}$clk_edge -max 20.0 [get_ports scan_en]
set_input_delay  {*}$clk_edge -min 0.0  [get_ports scan_en]

# =============================================================================
# pclk: scan chain 15 and APB3
# =============================================================================

set pclk_inputs  [concat $apb_inputs $pclk_scan_inputs]
set pclk_outputs [concat $apb_outputs $pclk_scan_outputs]

set_input_delay  {*}$pclk_edge -max 20.0 $pclk_inputs
set_input_delay  {*}$pclk_edge -min 0.0  $pclk_inputs
set_output_delay {*}$pclk_edge -max 20.0 $pclk_outputs
set_output_delay {*}$pclk_edge -min 0.0  $pclk_outputs

# =============================================================================
# Asynchronous resets
# =============================================================================

# In shift mode the reset pins drive every flop through the synchronizer
# bypass. The tester changes them only between shifts, so their delay is
# bounded to 40% of the shift period and removal is not a timed check.
set_max_delay -ignore_clock_latency 20.0 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# =============================================================================
# clk and pclk crossings
# =============================================================================

# clk and pclk stay asynchronous during shift, and no chain crosses between
# them. The functional crossings in the APB bridge keep the bound of the
# functional mode, and hold has no meaning across the crossing.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The tester runs both shift clocks from one period and drives scan_en
# against clk, so scan_en must reach the pclk registers of chain 15 within
# one shift period of that clk edge, as it reaches the clk registers.
set_max_delay -ignore_clock_latency 50.0 -from [get_ports scan_en] -to [get_clocks pclk]
