# -----------------------------------------------------------------------------
# Makefile : build, test, layout and sign-off of the instruction cache
# -----------------------------------------------------------------------------
# Tool commands live in tools/*.mk; this file names only steps.

SHELL         := /bin/bash
BUILD_DIR     := build
PYTHON        ?= python3
CONFIG        := signoff/icache.toml
FLOW_CONFIG   := $(CURDIR)/flow/config.mk
FLOW_RESULTS  := $(BUILD_DIR)/flow/results/ihp-sg13g2/icache/base

include scripts/library.mk
include tools/tools.mk
include tools/bench.mk
include tools/sim.mk
include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include scripts/slot_order.mk
include scripts/fill_register.mk
include scripts/port_trace.mk

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make library    restricted cell views in build/lib"
	@echo "make cells      functional cell models for own simulations"
	@echo "make bench      testbench runs on the RTL"
	@echo "make model      reference model tests and protocol model checks"
	@echo "make synth      synthesized netlist in build/syn"
	@echo "make layout     floorplan to GDS in build/flow"
	@echo "make views      hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views"
	@echo "make views-check  timing model and abstract against the final layout"
	@echo "make checks     the project's own checks"
	@echo "make ci         what CI runs"
	@echo "make signoff    every level from a clean checkout to sign-off"

# ------------------------------------------------------------------------------
# Cell models for own simulations
# ------------------------------------------------------------------------------

# Rule in tools/sim.mk; the clock gate's model is in tb/cells.
CELL_MODELS := $(BUILD_DIR)/cells/kit_cells.v

.PHONY: cells
cells: $(CELL_MODELS)

# ------------------------------------------------------------------------------
# Reference model and protocol models
# ------------------------------------------------------------------------------

.PHONY: model model-test
model-test:
	cd model && $(PYTHON) -m pytest -q

model: model-test
	$(MAKE) -C model/murphi BUILD=$(CURDIR)/$(BUILD_DIR)/model

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Floorplan to GDS at full size, each time from a fresh copy of the
# synthesized netlist
.PHONY: layout layout-ci check-floorplan check-floorplan-planted
layout: library synth
	$(MAKE) flow-netlist
	$(MAKE) flow-floorplan
	$(MAKE) flow-place
	$(MAKE) flow-cts
	$(MAKE) flow-grt
	$(MAKE) flow-route
	$(MAKE) flow-finish
	$(MAKE) flow-eco
	$(MAKE) flow-final

# CI runs the same chain; the flow check then judges what was reached.
layout-ci: layout

check-floorplan:
	$(FLOW_MAKE) CHECK_DESIGN=$(FLOW_RESULTS_DIR)/3_place.odb run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Planted case: a data macro left unflipped must fail the orientation check,
# which names it. The placed design is a DEF of the macros and a few pins.
FLOORPLAN_PLANTED      ?= tests/cases/floorplan_unflipped_data_macro.def
FLOORPLAN_PLANTED_SEEN ?= u_bank1.u_data_low.u_macro
FLOORPLAN_PLANTED_LOG  := $(BUILD_DIR)/planted/check_floorplan.log

check-floorplan-planted: $(LIB_REMOVED)
	mkdir -p $(dir $(FLOORPLAN_PLANTED_LOG))
	$(FLOW_MAKE) CHECK_DESIGN=$(abspath $(FLOORPLAN_PLANTED)) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_planted \
	  > $(FLOORPLAN_PLANTED_LOG) 2>&1; \
	status=$$?; \
	grep '^FAIL macro_orientation' $(FLOORPLAN_PLANTED_LOG); \
	if [ $$status -ne 0 ] && grep '^FAIL macro_orientation' $(FLOORPLAN_PLANTED_LOG) \
	    | grep -qF '$(FLOORPLAN_PLANTED_SEEN)'; then \
	  echo "planted case $(notdir $(FLOORPLAN_PLANTED)): failed as expected"; \
	else \
	  echo "planted case $(notdir $(FLOORPLAN_PLANTED)): not caught (exit $$status, log $(FLOORPLAN_PLANTED_LOG))"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------------------
# Own checks on the final layout
# ------------------------------------------------------------------------------

.PHONY: checks scan-shift-final clock-report
scan-shift-final:
	$(MAKE) scan-shift NETLIST=$(FLOW_RESULTS_DIR)/6_final.v CHAINS=$(FLOW_REPORTS_DIR)/scan_chains.rpt

# Clock insertion delay and skew by region on the final layout, one corner a
# session with that corner's extraction, since sign-off's figures count only
# one level's registers. The constraints name the slow library for the
# driving cells, so each other corner is loaded beside it and reported alone.
CLOCK_REPORT_CORNERS ?= slow typ fast

clock-report:
	for corner in $(CLOCK_REPORT_CORNERS); do \
	  spef=6_final_$$corner.spef; \
	  test $$corner = typ && spef=6_final.spef; \
	  test -f $(FLOW_RESULTS_DIR)/$$spef || { echo "no extraction $$spef"; exit 1; }; \
	  loaded=$$corner; \
	  test $$corner = slow || loaded="$$corner slow"; \
	  $(FLOW_MAKE) CORNERS="$$loaded" CLOCK_REPORT_CORNERS=$$corner CLOCK_REPORT_DB=6_final.odb \
	    CLOCK_REPORT_SDC=6_final.sdc CLOCK_REPORT_WIRES=$$spef \
	    CLOCK_REPORT_FILE=$(FLOW_REPORTS_DIR)/clock_regions_$$corner.rpt \
	    run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    > /dev/null || exit 1; \
	  test -s $(FLOW_REPORTS_DIR)/clock_regions_$$corner.rpt || { echo "no clock report at $$corner"; exit 1; }; \
	  cat $(FLOW_REPORTS_DIR)/clock_regions_$$corner.rpt; \
	done

checks: check-planted xprop-planted check-floorplan-planted scan-planted equivalence-planted \
  check-removed-cells check-tmr scan-shift-final equivalence-final views-check views-check-planted

# ------------------------------------------------------------------------------
# Equivalence of the final netlist
# ------------------------------------------------------------------------------

# The routed-netlist proof of tools/tools.mk on the final layout. It needs the
# present synthesized netlist as the layout's start (1_2_yosys.v beside it)
# and builds its reference from the RTL.
.PHONY: equivalence-final
equivalence-final:
	$(MAKE) --no-print-directory equivalence-routed NETLIST=$(FINAL_NETLIST)

# ------------------------------------------------------------------------------
# CI and the full rebuild
# ------------------------------------------------------------------------------

.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# Every level from a clean checkout: the layout to GDS, the hand-off views,
# the project's own checks and, last, the release run of sign-off. Each own
# check logs to the sign-off folder; one that fails is listed and fails the
# target, but the release run still goes ahead. A release compares its
# figures with runs/signoff.csv and cannot renew it, so it takes no
# SIGNOFF_FLAGS; make signoff-full SIGNOFF_FLAGS=--record renews the record.
OWN_CHECKS := checks scan-enable-final upset-final xprop-final flow-check clock-report check-floorplan \
  xprop-rtl reset-skew reset-skew-planted reset-skew-planted-release21 reset-skew-planted-release22 reset-skew-planted-bypass model slot-order-proof slot-order-proof-planted fill-register-proof fill-register-proof-planted
OWN_BENCH_CHECKS := own-bench-builds fill-check fill-check-planted port-trace-compare port-trace-compare-planted

# The five Verilator builds of those checks, two at a time: each takes
# about 7 GB, and five side by side with the release run beside them ran
# the machine out of memory; each check then finds its build up to date
.PHONY: own-bench-builds
own-bench-builds:
	$(MAKE) --no-print-directory -j 2 fill-check-build fill-check-planted-build port-trace-old \
	  port-trace-new port-trace-planted

# Arguments: list of own checks. They run one after another, each logged.
define own_lane
for step in $(1); do \
  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/own/$$step.log 2>&1; then \
    echo "PASS $$step" | tee -a $(SIGNOFF_DIR)/own/results.txt; \
  else \
    echo "FAIL $$step (log $(SIGNOFF_DIR)/own/$$step.log)" | tee -a $(SIGNOFF_DIR)/own/results.txt; \
  fi; \
done
endef

# The Verilator benches of the own checks run first, alone: with two of
# their builds beside the release run the machine ran out of memory. The
# other own checks then run beside the release run, which reads none of
# their results.
signoff: layout views
	mkdir -p $(SIGNOFF_DIR)/own
	rm -f $(SIGNOFF_DIR)/own/results.txt
	@$(call own_lane,$(OWN_BENCH_CHECKS))
	@( $(call own_lane,$(OWN_CHECKS)) ) & own=$$!; \
	signoff run $(CONFIG) -j 8 --release --out $(SIGNOFF_DIR)/icache; status=$$?; \
	wait $$own; \
	test -f $(SIGNOFF_DIR)/own/results.txt && ! grep '^FAIL' $(SIGNOFF_DIR)/own/results.txt && exit $$status

# ------------------------------------------------------------------------------
# Own checks on the final netlist
# ------------------------------------------------------------------------------

# The SRAM enable lines of the scan shift through every chain, which
# checks runs on the final netlist (scan-shift-final); the upset bench and
# the four-state reset run on the final netlist
.PHONY: scan-enable-final upset-final xprop-final
scan-enable-final:
	test -s $(SIMCHK_DIR)/scan/shift.log || (echo "SCAN FAIL: no shift log"; exit 1)
	grep -E '^SCAN memory enable (of [^ ]*|check):' $(SIMCHK_DIR)/scan/shift.log
	! grep -q '^SCAN FAIL' $(SIMCHK_DIR)/scan/shift.log
	test $$(grep -c '^SCAN memory enable of .*: low at all' $(SIMCHK_DIR)/scan/shift.log) -eq 11 \
	  || (echo "SCAN FAIL: not every one of the 11 SRAM macros was seen low"; exit 1)

upset-final:
	$(MAKE) --no-print-directory bench-upset-netlist UPSET_NETLIST=$(FINAL_NETLIST)

xprop-final:
	$(MAKE) --no-print-directory xprop-netlist NETLIST=$(FINAL_NETLIST)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Each partial run gets its own folder, since a run empties its folder.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
# SIGNOFF_CORES limits the cores of the partial runs. Unset, the command
# takes every core.
SIGNOFF_DIR   := $(BUILD_DIR)/signoff
SIGNOFF_CORES ?=
SIGNOFF_JOBS   = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

.PHONY: signoff-bench signoff-coverage signoff-mutants signoff-early-synth signoff-early-place signoff-full
signoff-bench: $(LIB_REMOVED) $(CELL_MODELS)
	signoff run $(CONFIG) --only lock,design,bench $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/bench

signoff-coverage: $(LIB_REMOVED) $(CELL_MODELS)
	signoff run $(CONFIG) --only coverage $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/coverage

signoff-mutants: $(LIB_REMOVED) $(CELL_MODELS)
	signoff run $(CONFIG) --only mutants $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/mutants

signoff-early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/early_synth

signoff-early-place:
	$(FLOW_MAKE) 3_place.odb.def
	signoff run $(CONFIG) --early $(FLOW_RESULTS_DIR)/3_place.odb.def $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_DIR)/early_place

signoff-full:
	signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/icache

# The kit's DRC with its extra rules, which the whole run leaves out for run
# time, on the same layout. The configuration is a run-time copy with only
# that setting changed.
.PHONY: signoff-drc-extra
signoff-drc-extra:
	mkdir -p $(SIGNOFF_DIR)/config
	sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > $(SIGNOFF_DIR)/config/icache.toml
	grep -q '^extra_rules = true$$' $(SIGNOFF_DIR)/config/icache.toml
	signoff run $(SIGNOFF_DIR)/config/icache.toml --only drc $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/drc_extra
