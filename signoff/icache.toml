# -----------------------------------------------------------------------------
# icache.toml : sign-off configuration of the instruction cache
# -----------------------------------------------------------------------------

include = "signoff/icache.limits.toml"
design  = "design.json"

# Tool time-outs at full size (a whole run takes over an hour)
patience = 3

# =============================================================================
# Views
# =============================================================================

# The layout folder can be pointed at another flow variant with -D layout=...
[vars]
layout = "build/flow/results/ihp-sg13g2/icache/base"

[files]
synth = "build/syn/icache_synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# Restricted cell views: the kit's cells less the removed ones, so a layout or
# netlist that holds a removed cell cannot be read.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "build/lib/sg13g2_stdcell.lef",
]

[[corner]]
name = "slow_1p08V_125C"
lib  = ["build/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib  = ["build/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib  = ["build/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Kit SRAMs, simulated with the bench's own models, which inject bit errors
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_512x16_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/icache_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/icache_shift.sdc"]

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "prst_n"]
to     = [
  "u_rst_sync.stage*",
  "u_csr.u_bridge.u_prst_sync.stage*",
  "u_csr.u_bridge.u_clk_side_sync.stage*",
]
modes  = ["func"]
reason = "each reset pin reaches only these rst_sync chains, three two-stage chains in each, which assert it asynchronously and release it two edges after it rises: rst_n into clk and into pclk, prst_n into pclk. In its own domain the reset clears the flops. No flop that the other domain reads has a reset but the bridge's link flag, a single signal that crosses through its own synchronizer, and rst_n's chain in pclk resets no flop: its output is sampled by one more stage at pclk edges and decides only whether the bridge refuses a new access by itself. The bridge's transfer state has no reset either: it is cleared at pclk edges through a gate of prst_n's chain output and of its copy sampled at the edge before, which the chain's assertion cannot change before the next edge, so every input of the bridge's decision to send, but the APB inputs, changes only at pclk edges. The link flag falls between edges, and a master reset with the bridge may still select it at the next edge: a request sent then passes one stage more than the flag on the clk side, whose path is bounded to 4.0 ns, so the clk side sees the flag low when it takes the request and acknowledges it without performing it"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_bridge.u_request.copy*", "*u_bridge.u_link.copy*", "*u_acknowledge.copy*"]
reason = "request toggle and link flag of the APB bridge into clk, and the acknowledge toggle into pclk, each copy through its own two-stage chain of sync_tmr and voted after it"

[[crossing]]
scheme = "qualified"
from   = [
  "*u_bridge.u_write.copy*",
  "*u_bridge.u_address.copy*",
  "*u_bridge.u_wdata.copy*",
  "*u_response_slverr.copy*",
  "*u_response_rdata.copy*",
]
reason = "held command and response of the APB bridge, loaded by the reading side only once the toggle of that transfer has passed its synchronizer: the command is stable from before its toggle is sent until it is answered, and the response from two clk edges after the acknowledge, at least two pclk periods before the bridge loads it, until the next request"

[[crossing]]
scheme = "other"
from   = ["rst_n", "prst_n"]
modes  = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers and the reset pins drive every flop directly, and the tester holds them inactive while it shifts"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement, and the RTL ties scan_out low"

# =============================================================================
# Structure
# =============================================================================

# Fixed fields of the AXI4 read address channel: every read is one INCR burst
# of two 8-byte beats from a line-aligned address, normal, data, secure
# privileged access, as the interface specification gives them.
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_arburst", "axi_arlen", "axi_arsize", "axi_arlock", "axi_arcache", "axi_arprot"]
reason = "the read address channel carries fixed burst, size, length, lock, cache and protection fields and line-aligned addresses"

# Inputs that the interface specification leaves unused: the byte offset
# within a line, the last-beat flag (the beat count of each ID is known), the
# EXOKAY bit of the response, and the APB enable (the transfer is taken in
# its setup phase and answered after it).
[[allow]]
what   = "unread_input"
names  = ["fetch0_req_addr[0]", "fetch0_req_addr[1]", "fetch0_req_addr[2]", "fetch0_req_addr[3]",
          "fetch1_req_addr[0]", "fetch1_req_addr[1]", "fetch1_req_addr[2]", "fetch1_req_addr[3]",
          "fetch2_req_addr[0]", "fetch2_req_addr[1]", "fetch2_req_addr[2]", "fetch2_req_addr[3]",
          "fetch3_req_addr[0]", "fetch3_req_addr[1]", "fetch3_req_addr[2]", "fetch3_req_addr[3]",
          "axi_rlast", "axi_rresp[0]", "apb_penable"]
reason = "a request names a line, so address bits 3 to 0 are ignored; the beat count of each read is known, so rlast is not needed; EXOKAY counts as OKAY; the APB transfer is taken in its setup phase"

# =============================================================================
# Power and decks
# =============================================================================

# Feed points where the cluster's grid meets the block: both ends of every
# TopMetal2 strap on the west and east edges, as the integration notes give
# them. Generated by scripts/power_sources.tcl from the built grid.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal2", 4.760, 74.080], ["TopMetal2", 3867.880, 74.080], ["TopMetal2", 4.760, 149.680], ["TopMetal2", 3867.880, 149.680], ["TopMetal2", 4.760, 225.280], ["TopMetal2", 3867.880, 225.280], ["TopMetal2", 4.760, 300.880], ["TopMetal2", 3867.880, 300.880], ["TopMetal2", 4.760, 376.480], ["TopMetal2", 3867.880, 376.480], ["TopMetal2", 4.760, 452.080], ["TopMetal2", 3867.880, 452.080], ["TopMetal2", 4.760, 527.680], ["TopMetal2", 3867.880, 527.680], ["TopMetal2", 4.760, 603.280], ["TopMetal2", 3867.880, 603.280], ["TopMetal2", 4.760, 678.880], ["TopMetal2", 3867.880, 678.880], ["TopMetal2", 4.760, 754.480], ["TopMetal2", 3867.880, 754.480], ["TopMetal2", 4.760, 830.080], ["TopMetal2", 3867.880, 830.080], ["TopMetal2", 4.760, 905.680], ["TopMetal2", 3867.880, 905.680], ["TopMetal2", 4.760, 981.280], ["TopMetal2", 3867.880, 981.280], ["TopMetal2", 4.760, 1056.880], ["TopMetal2", 3867.880, 1056.880], ["TopMetal2", 4.760, 1132.480], ["TopMetal2", 3867.880, 1132.480], ["TopMetal2", 4.760, 1208.080], ["TopMetal2", 3867.880, 1208.080], ["TopMetal2", 4.760, 1283.680], ["TopMetal2", 3867.880, 1283.680]]
sources.VSS = [["TopMetal2", 4.760, 36.280], ["TopMetal2", 3867.880, 36.280], ["TopMetal2", 4.760, 111.880], ["TopMetal2", 3867.880, 111.880], ["TopMetal2", 4.760, 187.480], ["TopMetal2", 3867.880, 187.480], ["TopMetal2", 4.760, 263.080], ["TopMetal2", 3867.880, 263.080], ["TopMetal2", 4.760, 338.680], ["TopMetal2", 3867.880, 338.680], ["TopMetal2", 4.760, 414.280], ["TopMetal2", 3867.880, 414.280], ["TopMetal2", 4.760, 489.880], ["TopMetal2", 3867.880, 489.880], ["TopMetal2", 4.760, 565.480], ["TopMetal2", 3867.880, 565.480], ["TopMetal2", 4.760, 641.080], ["TopMetal2", 3867.880, 641.080], ["TopMetal2", 4.760, 716.680], ["TopMetal2", 3867.880, 716.680], ["TopMetal2", 4.760, 792.280], ["TopMetal2", 3867.880, 792.280], ["TopMetal2", 4.760, 867.880], ["TopMetal2", 3867.880, 867.880], ["TopMetal2", 4.760, 943.480], ["TopMetal2", 3867.880, 943.480], ["TopMetal2", 4.760, 1019.080], ["TopMetal2", 3867.880, 1019.080], ["TopMetal2", 4.760, 1094.680], ["TopMetal2", 3867.880, 1094.680], ["TopMetal2", 4.760, 1170.280], ["TopMetal2", 3867.880, 1170.280], ["TopMetal2", 4.760, 1245.880], ["TopMetal2", 3867.880, 1245.880]]

# The extra rules on one core would take over an hour at this size.
[decks]
extra_rules = false
