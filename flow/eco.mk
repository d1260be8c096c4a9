# ------------------------------------------------------------------------------
# eco.mk : finishing, ECO rounds and the final layout
# ------------------------------------------------------------------------------
# Include from the project root, after flow/flow.mk. The rounds run on the
# routed layout of FLOW_VARIANT, each in a variant of its own
# (FLOW_VARIANT_eco1, _eco2, ...); flow-final copies the last one's final
# files back into FLOW_VARIANT's results folder.

# Standalone use (make -f flow/eco.mk) takes the stages and paths of flow.mk
ifndef FLOW_MAKE
include flow/flow.mk
endif

ECO_ROUNDS ?= 4

# Edits of a round in place of the repair, as ROUND:FILE: the last two
# rounds mend hold on the fetch ports' ready loops, with buffers and then
# with sizes on the buffers' routed wires
ECO_ROUND_EDITS ?= 3:$(CURDIR)/flow/eco_port_hold.tcl 4:$(CURDIR)/flow/eco_port_size.tcl
# Hold slack (ns) at the fast corner below which a fetch port's ready loop
# is edited, and the setup slack (ns) at the slow corner that the other
# loads of a gate on it need to be put behind a buffer
export PORT_HOLD_MARGIN  ?= 0.01
export PORT_HOLD_ISOLATE ?= 0.25

# First round to run; a later one starts from the round before it, which
# must have run
ECO_FROM ?= 1

ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk
ECO_RESULTS_DIR = $(abspath $(FLOW_WORK))/results/ihp-sg13g2/icache
ECO_LOGS_DIR    = $(abspath $(FLOW_WORK))/logs/ihp-sg13g2/icache
ECO_LAST = $(FLOW_VARIANT)_eco$(ECO_ROUNDS)
ECO_FINAL_FILES = 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds

.PHONY: flow-finish flow-eco flow-final

# ------------------------------------------------------------------------------
# Fill and final report of the routed layout
# ------------------------------------------------------------------------------

flow-finish:
	$(FLOW_MAKE) $(FLOW_KEEP) finish

# ------------------------------------------------------------------------------
# ECO rounds
# ------------------------------------------------------------------------------

# Each round extracts the layout that it starts from, repairs (or makes its
# edits) on sign-off's corner parasitics, routes the touched nets and runs
# the final report. The tool's run target hides a failed script, so each
# step's output is checked.
flow-eco:
	start=$(FLOW_RESULTS_DIR); \
	if [ $(ECO_FROM) -gt 1 ]; then start=$(ECO_RESULTS_DIR)/$(FLOW_VARIANT)_eco$$(($(ECO_FROM) - 1)); fi; \
	for round in $$(seq $(ECO_FROM) $(ECO_ROUNDS)); do \
	  variant=$(FLOW_VARIANT)_eco$$round; \
	  results=$(ECO_RESULTS_DIR)/$$variant; \
	  edits=""; \
	  for pair in $(ECO_ROUND_EDITS); do \
	    test "$${pair%%:*}" = "$$round" && edits="$${pair#*:}"; \
	  done; \
	  rm -f $$results/eco_base.spef $$results/6_1_fill.odb $$results/6_final.odb; \
	  $(ECO_MAKE) FLOW_VARIANT=$$variant ECO_BASE=$$start run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract > /dev/null; \
	  test -f $$results/eco_base.spef || { echo "ECO round $$round: no extraction"; exit 1; }; \
	  $(ECO_MAKE) FLOW_VARIANT=$$variant ECO_BASE=$$start ECO_EDITS="$$edits" run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null; \
	  test -f $$results/6_1_fill.odb || { echo "ECO round $$round failed"; exit 1; }; \
	  test -z "$$edits" || grep -h "^eco_port_\|^eco:" $(ECO_LOGS_DIR)/$$variant/eco.log; \
	  $(ECO_MAKE) FLOW_VARIANT=$$variant do-6_final.sdc do-6_report > /dev/null || exit 1; \
	  test -f $$results/6_final.odb || { echo "ECO round $$round: no final report"; exit 1; }; \
	  grep -h "^final " $(abspath $(FLOW_WORK))/logs/ihp-sg13g2/icache/$$variant/6_report.log; \
	  start=$$results; \
	done

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

# GDS of the last round, then its final files in FLOW_VARIANT's folder,
# where sign-off reads them. The last round's final report replaces the one
# from before the ECOs, so that the flow check judges the final layout.
flow-final:
	$(ECO_MAKE) FLOW_VARIANT=$(ECO_LAST) do-gds
	for name in $(ECO_FINAL_FILES); do \
	  cp $(ECO_RESULTS_DIR)/$(ECO_LAST)/$$name $(FLOW_RESULTS_DIR)/$$name || exit 1; \
	done
	for name in 6_report.json 6_report.log; do \
	  cp $(ECO_LOGS_DIR)/$(ECO_LAST)/$$name $(FLOW_LOGS_DIR)/$$name || exit 1; \
	done
