# ------------------------------------------------------------------------------
# views.mk : hand-off views and supply sources for the cluster top
# ------------------------------------------------------------------------------
# Include from the project root. The layout tool comes from tools/flow.mk
# through flow/config.mk.

VIEWS_DIR      ?= build/views
VIEWS_WORK     ?= build/flow
VIEWS_VARIANT  ?= $(or $(FLOW_VARIANT),base)
VIEWS_SOURCE   ?= 6_final
VIEWS_SDC_DIR  ?= constraints
VIEWS_THREADS  ?= 4
VIEWS_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    := func shift

VIEWS_OUT      = $(abspath $(VIEWS_DIR))
VIEWS_RESULTS  = $(abspath $(VIEWS_WORK))/results/ihp-sg13g2/icache/$(VIEWS_VARIANT)
VIEWS_LAYOUT   = $(VIEWS_RESULTS)/$(VIEWS_SOURCE).odb $(VIEWS_RESULTS)/$(VIEWS_SOURCE).sdc
VIEWS_NOMINAL  = $(VIEWS_DIR)/work/icache_nominal.spef
VIEWS_OPENROAD ?= $(shell command -v openroad)

# The timer settings that tools/flow.mk names for the views' sessions, as a
# prerequisite of every step that times the layout
VIEWS_TIMER    ?= $(wildcard tools/views_timer.tcl)

# Each step is one session of the layout tool in the flow's environment;
# its log goes to $(VIEWS_DIR)/logs
VIEWS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile run \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(VIEWS_WORK)) \
  FLOW_VARIANT=$(VIEWS_VARIANT) NUM_CORES=$(VIEWS_THREADS) \
  LOG_DIR=$(VIEWS_OUT)/logs REPORTS_DIR=$(VIEWS_OUT)/logs OBJECTS_DIR=$(VIEWS_OUT)/work \
  VIEWS_DIR=$(VIEWS_OUT) VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_NOMINAL_SPEF=$(abspath $(VIEWS_NOMINAL))

define views_step
$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null \
  || { tail -20 $(VIEWS_OUT)/logs/$(2).log; exit 1; }
endef

VIEWS_FILES = $(VIEWS_DIR)/icache.lef $(VIEWS_DIR)/icache.v $(VIEWS_DIR)/icache.gds \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/icache_$(corner).lib $(VIEWS_DIR)/icache_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/icache_$(mode).sdc)

.PHONY: views views-clean power-sources ir-estimate

views: $(VIEWS_FILES)

views-clean:
	rm -rf $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Abstract, netlist and layout
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/icache.lef $(VIEWS_DIR)/icache.v &: $(VIEWS_LAYOUT) flow/views.tcl $(VIEWS_TIMER)
	$(call views_step,flow/views.tcl,views_abstract,VIEWS_STEP=abstract VIEWS_CORNERS=slow_1p08V_125C)

$(VIEWS_DIR)/icache.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
# Parasitics and timing model, one session a corner
# ------------------------------------------------------------------------------

# One nominal extraction in OpenROAD from the final DEF, which is sign-off's
# own extraction; each corner's session scales a copy of it
$(VIEWS_NOMINAL): $(VIEWS_RESULTS)/$(VIEWS_SOURCE).def flow/views.tcl
	$(call views_step,flow/views.tcl,views_extract,OPENROAD_EXE=$(VIEWS_OPENROAD) VIEWS_STEP=extract)

$(VIEWS_DIR)/icache_%.lib $(VIEWS_DIR)/icache_%.spef: $(VIEWS_LAYOUT) $(VIEWS_NOMINAL) flow/views.tcl \
    $(VIEWS_TIMER)
	$(call views_step,flow/views.tcl,views_$*,VIEWS_STEP=corner VIEWS_CORNERS=$*)

# ------------------------------------------------------------------------------
# Constraints by mode, with the port references found on the layout
# ------------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, so both are
# loaded when the reference register is chosen
$(VIEWS_DIR)/icache_%.sdc: $(VIEWS_SDC_DIR)/icache_%.sdc $(VIEWS_DIR)/icache_slow_1p08V_125C.spef \
    $(VIEWS_LAYOUT) flow/views.tcl $(VIEWS_TIMER)
	$(call views_step,flow/views.tcl,views_$*,VIEWS_STEP=mode VIEWS_MODE=$* \
	  VIEWS_MODE_SDC=$(CURDIR)/$< VIEWS_SPEF=$(VIEWS_OUT)/icache_slow_1p08V_125C.spef \
	  VIEWS_CORNERS="slow_1p08V_125C fast_1p32V_m40C")

# ------------------------------------------------------------------------------
# Supply sources for sign-off and a drop estimate
# ------------------------------------------------------------------------------

power-sources: $(VIEWS_DIR)/power_sources.toml

$(VIEWS_DIR)/power_sources.toml: $(VIEWS_RESULTS)/$(VIEWS_SOURCE).odb scripts/power_sources.tcl
	$(call views_step,scripts/power_sources.tcl,power_sources,)
	cat $@

# OpenROAD reads the layout as DEF
VIEWS_DEF      = $(VIEWS_DIR)/work/$(VIEWS_VARIANT)_$(VIEWS_SOURCE).def

$(VIEWS_DEF): $(VIEWS_RESULTS)/$(VIEWS_SOURCE).odb flow/views.tcl
	$(call views_step,flow/views.tcl,views_def,VIEWS_STEP=def VIEWS_CORNERS=typ_1p20V_25C)

ir-estimate: $(VIEWS_DIR)/power_sources.toml $(VIEWS_DEF) scripts/ir_estimate.tcl
	$(call views_step,scripts/ir_estimate.tcl,ir_estimate,OPENROAD_EXE=$(VIEWS_OPENROAD) \
	  IR_DEF=$(abspath $(VIEWS_DEF)) IR_SDC=$(CURDIR)/constraints/icache_func.sdc \
	  IR_SOURCES=$(VIEWS_OUT)/power_sources.toml)
	grep -E 'Net  |Worstcase IR drop|Percentage drop|^Total' $(VIEWS_DIR)/logs/ir_estimate.log \
	  | tee $(VIEWS_DIR)/ir_estimate.rpt

# ------------------------------------------------------------------------------
# Own check of the views against the final layout
# ------------------------------------------------------------------------------

# Timing model against flat timing of the final netlist with its SPEF, for
# one input and one output of each interface at the slow and fast corners,
# and the abstract's pins and the netlist's instances against the final DEF. OpenROAD runs every part,
# so the check does not rest on the tool that wrote the views.
#
# A model figure may be at most 20 ps optimistic, the error that hides a
# miss at the top, and at most 0.25 ns pessimistic, the specification's setup
# uncertainty. The model is written by the layout tool's timer, which times
# a gate's inputs one by one, as sign-off does, only with the settings of
# VIEWS_TIMER_TCL.
VIEWS_CHECK_DIR           ?= build/views_check
VIEWS_CHECK_CORNERS       := slow_1p08V_125C fast_1p32V_m40C
VIEWS_CHECK_TOLERANCE     ?= 0.020
VIEWS_CHECK_PESSIMISM     ?= 0.250
VIEWS_CHECK_PIN_TOLERANCE ?= 0.005
VIEWS_CHECK_OUT            = $(abspath $(VIEWS_CHECK_DIR))

VIEWS_CHECK_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile run \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(VIEWS_WORK)) \
  FLOW_VARIANT=$(VIEWS_VARIANT) NUM_CORES=1 OPENROAD_EXE=$(VIEWS_OPENROAD) \
  LOG_DIR=$(VIEWS_CHECK_OUT) REPORTS_DIR=$(VIEWS_CHECK_OUT) OBJECTS_DIR=$(VIEWS_CHECK_OUT)/work \
  RUN_SCRIPT=$(CURDIR)/scripts/views_check.tcl VIEWS_CHECK_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) \
  VIEWS_CHECK_PESSIMISM=$(VIEWS_CHECK_PESSIMISM) \
  VIEWS_CHECK_PIN_TOLERANCE=$(VIEWS_CHECK_PIN_TOLERANCE)

# Parts of one check: log stem, then settings
define views_check_part
$(VIEWS_CHECK_RUN) RUN_LOG_NAME_STEM=$(1) $(2) > /dev/null
endef

define views_check_model
VIEWS_CHECK_PART=model VIEWS_CHECK_CORNER=$(1) VIEWS_CHECK_MODEL=$(abspath $(2)) \
  VIEWS_CHECK_FIGURES=$(VIEWS_CHECK_OUT)/flat_$(1).tsv VIEWS_CHECK_NETLIST=$(VIEWS_OUT)/icache.v \
  VIEWS_CHECK_LEF=$(VIEWS_OUT)/icache.lef
endef

define views_check_pins
VIEWS_CHECK_PART=pins VIEWS_CHECK_LEF=$(abspath $(1)) VIEWS_CHECK_NETLIST=$(abspath $(2)) \
  VIEWS_CHECK_DEF=$(VIEWS_RESULTS)/$(VIEWS_SOURCE).def
endef

.PHONY: views-check views-check-planted

# Flat figures of each corner, kept for the model parts and planted cases
$(VIEWS_CHECK_DIR)/flat_%.tsv: $(VIEWS_DIR)/icache.v $(VIEWS_DIR)/icache_%.spef \
    $(VIEWS_DIR)/icache_%.lib scripts/views_check.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call views_check_part,flat_$*,VIEWS_CHECK_PART=flat VIEWS_CHECK_CORNER=$* \
	  VIEWS_CHECK_NETLIST=$(VIEWS_OUT)/icache.v VIEWS_CHECK_SPEF=$(VIEWS_OUT)/icache_$*.spef \
	  VIEWS_CHECK_SDC=$(VIEWS_OUT)/work/icache_$*.sdc VIEWS_CHECK_FIGURES=$(VIEWS_CHECK_OUT)/$*.partial) \
	  || { grep '^FAIL' $(VIEWS_CHECK_DIR)/flat_$*.log; exit 1; }
	mv $(VIEWS_CHECK_DIR)/$*.partial $@

# Every part runs; the check fails if any part failed or did not run
views-check: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(corner).tsv) \
    $(VIEWS_DIR)/icache.lef $(VIEWS_DIR)/icache.v
	status=0; \
	$(call views_check_part,pins,$(call views_check_pins,$(VIEWS_DIR)/icache.lef,$(VIEWS_DIR)/icache.v)) \
	  || status=1; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  $(call views_check_part,model_$$corner,$(call views_check_model,$$corner,$(VIEWS_DIR)/icache_$$corner.lib)) \
	    || status=1; \
	done; \
	grep -h '^PASS\|^FAIL\|^     ' $(VIEWS_CHECK_DIR)/flat_*.log $(VIEWS_CHECK_DIR)/pins.log \
	  $(VIEWS_CHECK_DIR)/model_*.log | tee $(VIEWS_CHECK_DIR)/views_check.rpt; \
	if [ $$status -ne 0 ]; then echo "views check failed"; exit 1; fi; \
	echo "views check passed"

# ------------------------------------------------------------------------------
# Planted cases of the views check
# ------------------------------------------------------------------------------

# Each case is a copy of one view with a fault planted by a script under
# tests/cases: a pin mirrored to the opposite edge, the strap end gaps
# blocked, a filler cell in the netlist, one setup arc scaled by 1.5, and a
# model file that does not exist. The check must exit 1 with a
# FAIL line that names the planted item, and any other outcome fails the
# target.
VIEWS_PLANTED_DIR      = $(VIEWS_CHECK_DIR)/planted
VIEWS_PLANTED_PIN      ?= axi_rdata[7]
VIEWS_PLANTED_ARC      ?= snoop_addr[27]
VIEWS_PLANTED_CORNER   ?= fast_1p32V_m40C
VIEWS_PLANTED_CELL     ?= sg13g2_fill_1

define views_planted_verdict
if [ $$status -ne 0 ] && grep '^FAIL' $(VIEWS_PLANTED_DIR)/$(1).log | grep -qF '$(2)'; then \
  grep '^FAIL' $(VIEWS_PLANTED_DIR)/$(1).log; \
  echo "planted case $(1): failed as expected, naming $(2)"; \
else \
  echo "planted case $(1): not caught (exit $$status, log $(VIEWS_PLANTED_DIR)/$(1).log)"; \
  caught=0; \
fi
endef

views-check-planted: $(VIEWS_CHECK_DIR)/flat_$(VIEWS_PLANTED_CORNER).tsv $(VIEWS_DIR)/icache.lef \
    $(VIEWS_DIR)/icache.v tests/cases/views_pin_moved.awk tests/cases/views_gap_closed.awk \
    tests/cases/views_netlist_fill.awk tests/cases/views_arc_scaled.awk
	mkdir -p $(VIEWS_PLANTED_DIR)
	awk -v pin='$(VIEWS_PLANTED_PIN)' -f tests/cases/views_pin_moved.awk $(VIEWS_DIR)/icache.lef \
	  > $(VIEWS_PLANTED_DIR)/icache_pin_moved.lef
	awk -v layer=TopMetal2 -f tests/cases/views_gap_closed.awk $(VIEWS_DIR)/icache.lef \
	  > $(VIEWS_PLANTED_DIR)/icache_gap_closed.lef
	awk -v cell='$(VIEWS_PLANTED_CELL)' -f tests/cases/views_netlist_fill.awk $(VIEWS_DIR)/icache.v \
	  > $(VIEWS_PLANTED_DIR)/icache_fill.v
	awk -v pin='$(VIEWS_PLANTED_ARC)' -v factor=1.5 -f tests/cases/views_arc_scaled.awk \
	  $(VIEWS_DIR)/icache_$(VIEWS_PLANTED_CORNER).lib > $(VIEWS_PLANTED_DIR)/icache_arc_scaled.lib
	caught=1; \
	$(VIEWS_CHECK_RUN) LOG_DIR=$(abspath $(VIEWS_PLANTED_DIR)) RUN_LOG_NAME_STEM=pin_moved \
	  $(call views_check_pins,$(VIEWS_PLANTED_DIR)/icache_pin_moved.lef,$(VIEWS_DIR)/icache.v) \
	  > /dev/null; status=$$?; \
	$(call views_planted_verdict,pin_moved,pin $(VIEWS_PLANTED_PIN)); \
	$(VIEWS_CHECK_RUN) LOG_DIR=$(abspath $(VIEWS_PLANTED_DIR)) RUN_LOG_NAME_STEM=gap_closed \
	  $(call views_check_pins,$(VIEWS_PLANTED_DIR)/icache_gap_closed.lef,$(VIEWS_DIR)/icache.v) \
	  > /dev/null; status=$$?; \
	$(call views_planted_verdict,gap_closed,obstruction TopMetal2); \
	$(VIEWS_CHECK_RUN) LOG_DIR=$(abspath $(VIEWS_PLANTED_DIR)) RUN_LOG_NAME_STEM=netlist_fill \
	  $(call views_check_pins,$(VIEWS_DIR)/icache.lef,$(VIEWS_PLANTED_DIR)/icache_fill.v) \
	  > /dev/null; status=$$?; \
	$(call views_planted_verdict,netlist_fill,netlist $(VIEWS_PLANTED_CELL)); \
	$(VIEWS_CHECK_RUN) LOG_DIR=$(abspath $(VIEWS_PLANTED_DIR)) RUN_LOG_NAME_STEM=arc_scaled \
	  $(call views_check_model,$(VIEWS_PLANTED_CORNER),$(VIEWS_PLANTED_DIR)/icache_arc_scaled.lib) \
	  > /dev/null; status=$$?; \
	$(call views_planted_verdict,arc_scaled,$(VIEWS_PLANTED_ARC)); \
	$(VIEWS_CHECK_RUN) LOG_DIR=$(abspath $(VIEWS_PLANTED_DIR)) RUN_LOG_NAME_STEM=model_missing \
	  $(call views_check_model,$(VIEWS_PLANTED_CORNER),$(VIEWS_PLANTED_DIR)/no_such_model.lib) \
	  > /dev/null; status=$$?; \
	$(call views_planted_verdict,model_missing,no_such_model.lib); \
	test $$caught -eq 1


# ------------------------------------------------------------------------------
# Pin map of the integration notes
# ------------------------------------------------------------------------------

# doc/pin_map.rst is generated from the abstract and committed with this
# rule; PIN_MAP_SOURCE names the layout in its first line
PIN_MAP_SOURCE ?= the abstract of layout icache_42

.PHONY: pin-table
pin-table: $(VIEWS_DIR)/icache.lef scripts/pin_table.tcl
	tclsh scripts/pin_table.tcl $< "$(PIN_MAP_SOURCE)" > doc/pin_map.rst
