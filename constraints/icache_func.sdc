# -----------------------------------------------------------------------------
# icache_func.sdc : functional mode constraints of the instruction cache
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period 8.0  [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# =============================================================================
# Test mode pins
# =============================================================================

# scan_mode is tied low in functional use. Holding it keeps the reset
# synchronizer bypass out of every functional path.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is held low in functional use. The shift paths into the scan
# inputs stay timed here, because the kit's scan flops check SCD against the
# clock whatever SCE is, so hold repair in this mode covers them.
set_case_analysis 0 [get_ports scan_en]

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
# clk: fetch ports
# =============================================================================

set_input_delay  {*}$clk_edge -max 3.2 $fetch_inputs
set_input_delay  {*}$clk_edge -min 0.0 $fetch_inputs
set_output_delay {*}$clk_edge -max 3.2 $fetch_outputs
set_output_delay {*}$clk_edge -min 0.0 $fetch_outputs

# =============================================================================
# clk: AXI4 read and snoop
# =============================================================================

set_input_delay  {*}$clk_edge -max 4.0 [concat $axi_inputs $snoop_inputs]
set_input_delay  {*}$clk_edge -min 0.0 [concat $axi_inputs $snoop_inputs]
set_output_delay {*}$clk_edge -max 4.0 [concat $axi_outputs $snoop_outputs]
set_output_delay {*}$clk_edge -min 0.0 [concat $axi_outputs $snoop_outputs]

# =============================================================================
# pclk: APB3
# =============================================================================

set_input_delay  {*}$pclk_edge -max 18.0 $apb_inputs
set_input_delay  {*}$pclk_edge -min 0.0  $apb_inputs
set_output_delay {*}$pclk_edge -max 18.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0  $apb_outputs

# =============================================================================
# Scan chains
# =============================================================================

set_input_delay  {*}$clk_edge -max 4.0 $clk_scan_inputs
set_input_delay  {*}$clk_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max 4.0 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs

set_input_delay  {*}$pclk_edge -max 20.0 $pclk_scan_inputs
set_input_delay  {*}$pclk_edge -min 0.0  $pclk_scan_inputs
set_output_delay {*}$pclk_edge -max 20.0 $pclk_scan_outputs
set_output_delay {*}$pclk_edge -min 0.0  $pclk_scan_outputs

# =============================================================================
# Asynchronous resets
# =============================================================================

# rst_n and prst_n assert asynchronously and reach only the reset
# synchronizers, whose first stage may go metastable on release. Their delay
# is bounded to one clk period, and removal is not a timed check.
set_max_delay -ignore_clock_latency 8.0 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# =============================================================================
# clk and pclk crossings
# =============================================================================

# clk and pclk are asynchronous. Every path between them ends in the APB
# bridge, at a two-stage synchronizer of the request or acknowledge toggle,
# or at a register that loads the held command or response only after that
# toggle has passed its synchronizer. One clk period bounds the skew between
# the held bits and their toggle, and hold has no meaning across the crossing.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The bridge's link flag falls with prst_n between pclk edges, and the bridge
# can still change its request toggle at the next edge. The clk side passes
# the toggle through one more stage than the link, which orders the two only
# if the link's fall reaches its synchronizer within that stage less its
# setup (Instruction cache specification, section Resets), so the link's
# path is bounded to half a clk period. The bound is taken on its clocked
# path, whose wires and buffers its clear-to-output path shares.
set_max_delay -ignore_clock_latency 4.0 -from [get_cells {u_csr.u_bridge.u_link.copy*}] -to [get_clocks clk]
