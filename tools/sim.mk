# -----------------------------------------------------------------------------
# sim.mk : four-state reset check and scan shift simulation
# -----------------------------------------------------------------------------
# Include from the project root, or run: make -f tools/sim.mk TARGET

SIMULATOR        ?= poppy
SIMCHK_DIR       ?= build/simchk
SIMCHK_THREADS   ?= 2
SIMCHK_SEED      ?= 1
SIMCHK_TIMEOUT   ?= 600

KIT_LIBS_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIMCHK_CELLS     := build/cells/kit_cells.v tb/cells/sg13g2_slgcp_1.v
SIMCHK_SRAMS     := $(addprefix $(KIT_LIBS_DIR)/sg13g2_sram/verilog/, \
                      RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                      RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SIMCHK_RTL       := rtl/icache_pkg.sv $(filter-out rtl/icache_pkg.sv,$(sort $(wildcard rtl/*.sv)))

XPROP_BENCH      := tests/xprop/icache_xprop_tb.sv
XPROP_PATCH      ?= tests/cases/xprop_pointers_without_reset.patch
XPROP_PATCH_SEEN ?= fetch0_req_ready
XPROP_NETLIST    ?= $(or $(NETLIST),build/syn/icache_synth.v)

SHIFT_BENCH      := tests/scan/icache_scan_tb.sv
SHIFT_FLOW_DIR   ?= build/flow
SHIFT_NETLIST    ?= $(or $(NETLIST),$(SHIFT_FLOW_DIR)/results/ihp-sg13g2/icache/base/6_final.v)
SHIFT_CHAINS     ?= $(or $(CHAINS),$(SHIFT_FLOW_DIR)/reports/ihp-sg13g2/icache/base/scan_chains.rpt)
SHIFT_CUT        ?= tests/cases/scan_chain_cut.sed
SHIFT_LONG       ?= tests/cases/scan_report_long_chain.awk
SHIFT_ENABLE     ?= tests/cases/scan_enable_high.sed

# A time-out, a crash or a missing PASS line fails a run, whatever the exit
# status. The bench's top module follows.
SIMCHK_RUN = timeout $(SIMCHK_TIMEOUT) $(SIMULATOR) sim --threads $(SIMCHK_THREADS) --timescale 1ns/1ps \
  --seed $(SIMCHK_SEED) +define+FUNCTIONAL --top

define simchk_verdict
status=$$?; \
grep -E '^(XPROP|SCAN) (FAIL|PASS)|^ERROR|^FATAL|^[Ee]rror' $(1) | head -25; \
if [ $$status -ne 0 ] || ! grep -q '^$(2) PASS' $(1); then \
  echo "$(2) FAIL: exit $$status, log $(1)"; exit 1; \
fi
endef

# Planted case: the run must end with exit 1 and a FAIL line of the bench
# that begins with the words given
define simchk_planted
status=$$?; \
grep -E '^(XPROP|SCAN) (FAIL|PASS)' $(1) | head -8; \
if [ $$status -eq 1 ] && grep -q '^$(2)' $(1) && ! grep -q '^XPROP PASS\|^SCAN PASS' $(1); then \
  echo "planted case $(3): failed as expected"; \
else \
  echo "planted case $(3): not caught (exit $$status, log $(1))"; exit 1; \
fi
endef

.PHONY: xprop-rtl xprop-netlist xprop-planted scan-shift scan-planted

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Functional models of every kit cell; the clock gate's latch has no
# function in Liberty and comes from tb/cells.
build/cells/kit_cells.v:
	mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $(KIT_LIBS_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@'

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

xprop-rtl: $(SIMCHK_CELLS)
	mkdir -p $(SIMCHK_DIR)/xprop
	$(SIMCHK_RUN) icache_xprop_tb $(SIMCHK_CELLS) $(SIMCHK_SRAMS) $(SIMCHK_RTL) $(XPROP_BENCH) \
	  > $(SIMCHK_DIR)/xprop/rtl.log 2>&1; \
	$(call simchk_verdict,$(SIMCHK_DIR)/xprop/rtl.log,XPROP)

xprop-netlist: $(SIMCHK_CELLS)
	test -f $(XPROP_NETLIST) || (echo "XPROP FAIL: no netlist $(XPROP_NETLIST)"; exit 1)
	mkdir -p $(SIMCHK_DIR)/xprop
	$(SIMCHK_RUN) icache_xprop_tb -nospecify $(SIMCHK_CELLS) $(SIMCHK_SRAMS) $(XPROP_NETLIST) \
	  $(XPROP_BENCH) > $(SIMCHK_DIR)/xprop/netlist.log 2>&1; \
	$(call simchk_verdict,$(SIMCHK_DIR)/xprop/netlist.log,XPROP)

# The patch takes the reset from one register of the RTL, in a copy
xprop-planted: $(SIMCHK_CELLS)
	rm -rf $(SIMCHK_DIR)/planted
	mkdir -p $(SIMCHK_DIR)/planted
	cp -r rtl $(SIMCHK_DIR)/planted/rtl
	patch --batch --forward --no-backup-if-mismatch -d $(SIMCHK_DIR)/planted -p1 < $(XPROP_PATCH)
	$(SIMCHK_RUN) icache_xprop_tb $(SIMCHK_CELLS) $(SIMCHK_SRAMS) \
	  $(addprefix $(SIMCHK_DIR)/planted/,$(SIMCHK_RTL)) $(XPROP_BENCH) \
	  > $(SIMCHK_DIR)/planted/xprop.log 2>&1; \
	$(call simchk_planted,$(SIMCHK_DIR)/planted/xprop.log,XPROP FAIL $(XPROP_PATCH_SEEN),$(notdir $(XPROP_PATCH)))

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# Arguments: netlist, chain report, output folder. The chain list is read
# on a line of its own, so a report that cannot be read stops the target.
define shift_lists
mkdir -p $(3)
tclsh scripts/scan_chains.tcl $(2) > $(3)/chains.f
endef

# Arguments: netlist, output folder. The chains must hold every flop of
# the netlist (full scan).
shift_count = chained=$$(awk -F= '/^\+length/ {sum += $$2} END {print sum + 0}' $(2)/chains.f); \
  flops=$$(grep -cE '^ *sg13g2_s?df[a-z]*_[0-9]+ ' $(1)); \
  echo "SCAN flops in the netlist $$flops, in the chains $$chained"; \
  test "$$flops" -eq "$$chained" || (echo "SCAN FAIL: $$flops flops, $$chained in the chains"; exit 1)

shift_run = $(SIMCHK_RUN) icache_scan_tb -nospecify $(SIMCHK_CELLS) $(SIMCHK_SRAMS) $(1) \
  $(SHIFT_BENCH) -f $(3)/chains.f > $(3)/shift.log 2>&1

scan-shift: $(SIMCHK_CELLS)
	test -f $(SHIFT_NETLIST) || (echo "SCAN FAIL: no netlist $(SHIFT_NETLIST)"; exit 1)
	$(call shift_lists,$(SHIFT_NETLIST),$(SHIFT_CHAINS),$(SIMCHK_DIR)/scan)
	$(call shift_count,$(SHIFT_NETLIST),$(SIMCHK_DIR)/scan)
	$(call shift_run,$(SHIFT_NETLIST),$(SHIFT_CHAINS),$(SIMCHK_DIR)/scan); \
	$(call simchk_verdict,$(SIMCHK_DIR)/scan/shift.log,SCAN)

# Three planted cases: a chain cut open in a copy of the netlist, a
# report that gives one chain a wrong length, for the simulation and for
# the flop count, and a copy of the netlist with one SRAM macro's enable
# tied high, which the enable check must name
scan-planted: $(SIMCHK_CELLS)
	test -f $(SHIFT_NETLIST) || (echo "SCAN FAIL: no netlist $(SHIFT_NETLIST)"; exit 1)
	mkdir -p $(SIMCHK_DIR)/scan_cut $(SIMCHK_DIR)/scan_long
	sed -f $(SHIFT_CUT) $(SHIFT_NETLIST) > $(SIMCHK_DIR)/scan_cut/netlist.v
	! cmp -s $(SHIFT_NETLIST) $(SIMCHK_DIR)/scan_cut/netlist.v
	$(call shift_lists,$(SIMCHK_DIR)/scan_cut/netlist.v,$(SHIFT_CHAINS),$(SIMCHK_DIR)/scan_cut)
	$(call shift_run,$(SIMCHK_DIR)/scan_cut/netlist.v,$(SHIFT_CHAINS),$(SIMCHK_DIR)/scan_cut); \
	$(call simchk_planted,$(SIMCHK_DIR)/scan_cut/shift.log,SCAN FAIL,$(notdir $(SHIFT_CUT)))

	awk -f $(SHIFT_LONG) $(SHIFT_CHAINS) > $(SIMCHK_DIR)/scan_long/chains.rpt
	! cmp -s $(SHIFT_CHAINS) $(SIMCHK_DIR)/scan_long/chains.rpt
	$(call shift_lists,$(SHIFT_NETLIST),$(SIMCHK_DIR)/scan_long/chains.rpt,$(SIMCHK_DIR)/scan_long)
	$(call shift_run,$(SHIFT_NETLIST),$(SIMCHK_DIR)/scan_long/chains.rpt,$(SIMCHK_DIR)/scan_long); \
	$(call simchk_planted,$(SIMCHK_DIR)/scan_long/shift.log,SCAN FAIL,$(notdir $(SHIFT_LONG)))

	! ($(call shift_count,$(SHIFT_NETLIST),$(SIMCHK_DIR)/scan_long)) \
	  || (echo "planted case $(notdir $(SHIFT_LONG)): flop count not caught"; exit 1)
	@echo "planted case $(notdir $(SHIFT_LONG)): flop count failed as expected"

	mkdir -p $(SIMCHK_DIR)/scan_enable
	sed -f $(SHIFT_ENABLE) $(SHIFT_NETLIST) > $(SIMCHK_DIR)/scan_enable/netlist.v
	! cmp -s $(SHIFT_NETLIST) $(SIMCHK_DIR)/scan_enable/netlist.v
	$(call shift_lists,$(SIMCHK_DIR)/scan_enable/netlist.v,$(SHIFT_CHAINS),$(SIMCHK_DIR)/scan_enable)
	$(call shift_run,$(SIMCHK_DIR)/scan_enable/netlist.v,$(SHIFT_CHAINS),$(SIMCHK_DIR)/scan_enable); \
	$(call simchk_planted,$(SIMCHK_DIR)/scan_enable/shift.log,SCAN FAIL memory enable of,$(notdir $(SHIFT_ENABLE)))
