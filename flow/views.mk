# ------------------------------------------------------------------------------
# views.mk : hand-off views and supply sources for the cluster top
# ------------------------------------------------------------------------------
# Include from the project root. The layout tool comes from tools/flow.mk
# through flow/config.mk.

VIEWS_DIR      ?= build/views
VIEWS_WORK     ?= build/flow
VIEWS_VARIANT  ?= $(or $(FLOW_VARIANT),base)
VIEWS_SOURCE   ?= 6_final
VIEWS_THREADS  ?= 4
VIEWS_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    := func shift

VIEWS_OUT      = $(abspath $(VIEWS_DIR))
VIEWS_RESULTS  = $(abspath $(VIEWS_WORK))/results/ihp-sg13g2/icache/$(VIEWS_VARIANT)
VIEWS_LAYOUT   = $(VIEWS_RESULTS)/$(VIEWS_SOURCE).odb $(VIEWS_RESULTS)/$(VIEWS_SOURCE).sdc
VIEWS_NOMINAL  = $(VIEWS_DIR)/work/icache_nominal.spef
VIEWS_OPENROAD ?= $(shell command -v openroad)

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

$(VIEWS_DIR)/icache.lef $(VIEWS_DIR)/icache.v &: $(VIEWS_LAYOUT) flow/views.tcl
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

$(VIEWS_DIR)/icache_%.lib $(VIEWS_DIR)/icache_%.spef: $(VIEWS_LAYOUT) $(VIEWS_NOMINAL) flow/views.tcl
	$(call views_step,flow/views.tcl,views_$*,VIEWS_STEP=corner VIEWS_CORNERS=$*)

# ------------------------------------------------------------------------------
# Constraints by mode, with the port references found on the layout
# ------------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, so both are
# loaded when the reference register is chosen
$(VIEWS_DIR)/icache_%.sdc: constraints/icache_%.sdc $(VIEWS_DIR)/icache_slow_1p08V_125C.spef \
    $(VIEWS_LAYOUT) flow/views.tcl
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

