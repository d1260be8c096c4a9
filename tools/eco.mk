# -----------------------------------------------------------------------------
# eco.mk : synthesis of the ECO's patched RTL
# -----------------------------------------------------------------------------
# Needs tools/tools.mk and eco/eco.mk, included ahead of this file.

ECO_SYN_DIR     := $(ECO_DIR)/syn
ECO_SYNTH       := $(ECO_SYN_DIR)/icache_synth.v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)

# The synthesis script reads rtl/ below its working folder, so it runs in
# the patched copy with every other path absolute.
$(ECO_SYNTH): tools/synth.tcl $(ECO_STAMP) $(SYNTH_SDC) $(LIB_REMOVED)
	mkdir -p $(ECO_SYN_DIR)
	cat $(ECO_RTL_FILES) | sha256sum | cut -c1-12 > $(ECO_SYN_DIR)/rtl.sha256
	cd $(ECO_SRC) && $(SYNTH) $(CURDIR)/tools/synth.tcl OUT=$(abspath $(ECO_SYN_DIR)) \
	  LIB=$(abspath $(LIB_DIR)) SDC=$(abspath $(SYNTH_SDC)) THREADS=$(SYNTH_THREADS) \
	  > $(abspath $(ECO_SYN_DIR))/synth.log 2>&1 || (tail -20 $(abspath $(ECO_SYN_DIR))/synth.log; exit 1)
	grep -h 'FLOW-040' $(ECO_SYN_DIR)/synth.log
	$(PYTHON) scripts/count_cells.py --lib $(LIB_SLOW) $(addprefix --lib ,$(SRAM_SLOW)) $@ \
	  > $(ECO_SYN_DIR)/cell_count.txt
	cat $(ECO_SYN_DIR)/cell_count.txt

# -----------------------------------------------------------------------------
# Equivalence of the ECO netlist and the patched RTL
# -----------------------------------------------------------------------------

# The routed-netlist job of tools.mk with a reference from the patched RTL.
# The ECO netlist grew from the release synthesis, whose inner stages still
# guide the search, so the release layout must have started from it.
ECO_EQUIV_DIR   := $(ECO_DIR)/eqr
ECO_EQUIV_REF   := $(ECO_EQUIV_DIR)/ref/icache_ref.v

.PHONY: eco-equivalence

$(ECO_EQUIV_REF): $(ECO_STAMP) $(LIB_REMOVED)
	rm -rf $(ECO_EQUIV_DIR)/ref
	mkdir -p $(ECO_EQUIV_DIR)/ref
	cat $(ECO_RTL_FILES) | sha256sum | cut -c1-12 > $@.rtl.sha256
	$(SYNTH) ref --top $(TOP) --lib $(LIB_SLOW) $(addprefix --lib ,$(SRAM_SLOW)) \
	  $(addprefix --remove-port ,$(ROUTED_SCAN_PORTS)) -o $@ --findings $(ECO_EQUIV_DIR)/ref/icache_ref.findings \
	  $(ECO_RTL_FILES) > $(ECO_EQUIV_DIR)/ref/ref.log 2>&1 || (tail -20 $(ECO_EQUIV_DIR)/ref/ref.log; exit 1)

eco-equivalence: ROUTED_REF := $(ECO_EQUIV_REF)
eco-equivalence: $(ECO_EQUIV_REF) tools/eqcheck_routed.yaml tools/eqcheck_netlist.py
	test -f $(ECO_RESULTS)/6_final.v || (echo "no ECO netlist $(ECO_RESULTS)/6_final.v"; exit 1)
	cmp -s $(FLOW_RESULTS_DIR)/1_2_yosys.v $(SYNTH_NETLIST) \
	  || (echo "the release layout did not start from $(SYNTH_NETLIST)"; exit 1)
	$(call routed_job,$(ECO_RESULTS)/6_final.v,$(ECO_EQUIV_DIR)/eco); \
	  echo "eqcheck exit $$status"; exit $$status
