# ------------------------------------------------------------------------------
# eco.mk : SRAM scan hold ECO on the routed release layout
# ------------------------------------------------------------------------------

# =============================================================================
# Patched sources
# =============================================================================

# The frozen RTL, benches and constraints stay as they are. Every patch in
# eco/ is applied to a copy of them, from which the ECO's synthesis, bench
# runs and sign-off read.
ECO_DIR       := $(BUILD_DIR)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_COPIED    := rtl tb tests constraints
ECO_STAMP     := $(ECO_SRC)/patches.txt
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources
eco-sources: $(ECO_STAMP)

# The copy is patched beside the old one and then synchronized by content,
# so a run that reads the old copy sees no file change that it did not ask for.
$(ECO_STAMP): $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_DIR)/src.new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	sha256sum $(ECO_PATCHES) > $(ECO_DIR)/src.new/patches.txt
	rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new

# =============================================================================
# Layout
# =============================================================================

# The ECO starts from the last timing round of the release layout, before
# metal fill, and writes the flow variant eco. The flow's own steps then
# give its final report and GDS.
ECO_VARIANT   := eco
ECO_START     := $(abspath $(FLOW_WORK))/results/ihp-sg13g2/icache/$(FLOW_VARIANT)_eco$(ECO_ROUNDS)
ECO_FLOW       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$(ECO_VARIANT)
ECO_RESULTS   := $(abspath $(FLOW_WORK))/results/ihp-sg13g2/icache/$(ECO_VARIANT)
ECO_REPORTS   := $(abspath $(FLOW_WORK))/reports/ihp-sg13g2/icache/$(ECO_VARIANT)
ECO_LOGS      := $(abspath $(FLOW_WORK))/logs/ihp-sg13g2/icache/$(ECO_VARIANT)

.PHONY: eco eco-layout

eco: eco-synth eco-layout

eco-layout:
	test -f $(ECO_START)/5_route.odb || (echo "no routed release layout in $(ECO_START)"; exit 1)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_FLOW) ECO_START=$(ECO_START) run RUN_SCRIPT=$(CURDIR)/eco/sram_scan_hold.tcl \
	  RUN_LOG_NAME_STEM=eco > /dev/null
	test -f $(ECO_RESULTS)/6_1_fill.odb || (echo "ECO failed (log $(ECO_LOGS)/eco.log)"; exit 1)
	cat $(ECO_REPORTS)/eco_changes.rpt | grep -v '^rerouted'
	$(ECO_FLOW) do-6_final.sdc do-6_report > /dev/null
	test -f $(ECO_RESULTS)/6_final.odb || (echo "ECO: no final report"; exit 1)
	grep -h "^final " $(ECO_LOGS)/6_report.log
	$(ECO_FLOW) do-gds > /dev/null
	test -f $(ECO_RESULTS)/6_final.gds || (echo "ECO: no GDS"; exit 1)
	cp $(FLOW_REPORTS_DIR)/scan_chains.rpt $(ECO_REPORTS)/scan_chains.rpt

# =============================================================================
# Timing at the SRAM enables
# =============================================================================

# Slack at each macro's A_MEN in both modes, with the ECO's constraints: in
# the functional mode scan_en is held low, in shift it is timed against the
# shift clocks. Arguments: flow variant, mode.
ENABLE_TIMING_MODES := func shift

define enable_timing
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(1) ENABLE_SDC=$(abspath $(ECO_SRC))/constraints/icache_$(2).sdc \
  ENABLE_REPORT=$(abspath $(FLOW_WORK))/reports/ihp-sg13g2/icache/$(1)/enable_$(2).rpt \
  run RUN_SCRIPT=$(CURDIR)/eco/enable_timing.tcl RUN_LOG_NAME_STEM=enable_$(2) > /dev/null
cat $(abspath $(FLOW_WORK))/reports/ihp-sg13g2/icache/$(1)/enable_$(2).rpt
endef

.PHONY: eco-enable-timing
eco-enable-timing: $(ECO_STAMP)
	$(foreach mode,$(ENABLE_TIMING_MODES),$(call enable_timing,$(FLOW_VARIANT),$(mode)) && ) true
	$(foreach mode,$(ENABLE_TIMING_MODES),$(call enable_timing,$(ECO_VARIANT),$(mode)) && ) true
include eco/scan.mk
