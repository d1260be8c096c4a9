# ------------------------------------------------------------------------------
# scan.mk : scan shift with SRAM enables held, on ECO netlists
# ------------------------------------------------------------------------------
# Needs tools/sim.mk and eco/eco.mk, included ahead of this file.

ECO_SCAN_DIR               := $(ECO_DIR)/scan
ECO_SCAN_BENCH             := $(ECO_SRC)/$(SHIFT_BENCH)

ECO_SHIFT_NETLIST          ?= $(SHIFT_FLOW_DIR)/results/ihp-sg13g2/icache/eco/6_final.v
ECO_SHIFT_CHAINS           ?= $(SHIFT_FLOW_DIR)/reports/ihp-sg13g2/icache/eco/scan_chains.rpt
ECO_SHIFT_NAME             ?= $(notdir $(patsubst %/,%,$(dir $(ECO_SHIFT_NETLIST))))

ECO_SHIFT_RELEASE_NETLIST  ?= $(SHIFT_FLOW_DIR)/results/ihp-sg13g2/icache/base/6_final.v
ECO_SHIFT_RELEASE_CHAINS   ?= $(SHIFT_FLOW_DIR)/reports/ihp-sg13g2/icache/base/scan_chains.rpt
ECO_SHIFT_RELEASE_SEEN     := SCAN FAIL memory enable of

.PHONY: eco-scan-shift eco-scan-shift-release

# Arguments: netlist, chain report, output folder. Chain list, flop count
# and the patched bench on the netlist, as the frozen scan-shift target
# runs them.
define eco_shift
test -f $(1) || (echo "SCAN FAIL: no netlist $(1)"; exit 1)
$(call shift_lists,$(1),$(2),$(3))
$(call shift_count,$(1),$(3))
$(call shift_run,$(1),$(2),$(3))
endef

eco_enable_lines = grep -E '^SCAN (FAIL )?memory enable (of [^ ]*|check):' $(1)

# ------------------------------------------------------------------------------
# ECO netlist
# ------------------------------------------------------------------------------

eco-scan-shift: SHIFT_BENCH := $(ECO_SCAN_BENCH)
eco-scan-shift: $(ECO_STAMP) $(SIMCHK_CELLS)
	$(call eco_shift,$(ECO_SHIFT_NETLIST),$(ECO_SHIFT_CHAINS),$(ECO_SCAN_DIR)/$(ECO_SHIFT_NAME)); \
	$(call simchk_verdict,$(ECO_SCAN_DIR)/$(ECO_SHIFT_NAME)/shift.log,SCAN)
	$(call eco_enable_lines,$(ECO_SCAN_DIR)/$(ECO_SHIFT_NAME)/shift.log)

# ------------------------------------------------------------------------------
# Release netlist, the bad input
# ------------------------------------------------------------------------------

# The release lets the SRAM enables follow the shifted flops, so the run
# must fail on them, while every chain still shifts its pattern.
eco-scan-shift-release: SHIFT_BENCH := $(ECO_SCAN_BENCH)
eco-scan-shift-release: $(ECO_STAMP) $(SIMCHK_CELLS)
	$(call eco_shift,$(ECO_SHIFT_RELEASE_NETLIST),$(ECO_SHIFT_RELEASE_CHAINS),$(ECO_SCAN_DIR)/release); \
	$(call simchk_planted,$(ECO_SCAN_DIR)/release/shift.log,$(ECO_SHIFT_RELEASE_SEEN),release netlist)
	$(call eco_enable_lines,$(ECO_SCAN_DIR)/release/shift.log)
	! grep -q '^SCAN FAIL chain' $(ECO_SCAN_DIR)/release/shift.log \
	  || (echo "release netlist: chains failed too, log $(ECO_SCAN_DIR)/release/shift.log"; exit 1)
