# ------------------------------------------------------------------------------
# flow.mk : layout stages and the CI flow check
# ------------------------------------------------------------------------------
# Include from the project root. The layout tool and the netlist come from
# tools/flow.mk through flow/config.mk.

PYTHON          ?= python3
FLOW_VARIANT    ?= base
FLOW_NETLIST    ?= $(or $(SYNTH_NETLIST),build/syn/icache_synth.v)
FLOW_WORK       := build/flow
FLOW_DIRS        = ihp-sg13g2/icache/$(FLOW_VARIANT)
FLOW_RESULTS_DIR = $(abspath $(FLOW_WORK))/results/$(FLOW_DIRS)
FLOW_REPORTS_DIR = $(abspath $(FLOW_WORK))/reports/$(FLOW_DIRS)
FLOW_LOGS_DIR    = $(abspath $(FLOW_WORK))/logs/$(FLOW_DIRS)
FLOW_PLANTED_DIR = $(abspath $(FLOW_WORK))/planted/$(FLOW_DIRS)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$(FLOW_VARIANT)

# The netlist is copied in once by flow-netlist; without these the flow
# would rebuild it at every stage
FLOW_KEEP = -o $(FLOW_RESULTS_DIR)/1_2_yosys.v -o $(FLOW_RESULTS_DIR)/1_2_yosys.sdc

# Stages the CI flow runs, and the stages that the check may judge, last first
FLOW_CI_STAGE   ?= route
FLOW_CHECKED     = 6_final 5_route 5_1_grt 4_cts 3_place 2_floorplan

.PHONY: flow-netlist flow-floorplan flow-place flow-cts flow-grt flow-route
.PHONY: flow-check flow-check-planted ci-flow

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A new netlist starts the variant afresh, so that no stage of an older run
# is judged
flow-netlist: $(FLOW_NETLIST)
	rm -rf $(FLOW_RESULTS_DIR) $(FLOW_REPORTS_DIR) $(FLOW_LOGS_DIR) \
	  $(abspath $(FLOW_WORK))/objects/$(FLOW_DIRS)
	$(FLOW_MAKE) $(FLOW_RESULTS_DIR)/1_2_yosys.v $(FLOW_RESULTS_DIR)/1_2_yosys.sdc

flow-floorplan:
	$(FLOW_MAKE) $(FLOW_KEEP) floorplan

flow-place:
	$(FLOW_MAKE) $(FLOW_KEEP) place

flow-cts:
	$(FLOW_MAKE) $(FLOW_KEEP) cts

flow-grt:
	$(FLOW_MAKE) $(FLOW_KEEP) grt

flow-route:
	$(FLOW_MAKE) $(FLOW_KEEP) route

# ------------------------------------------------------------------------------
# CI flow check
# ------------------------------------------------------------------------------

# The facts are taken from the furthest stage reached. A stage that was not
# reached leaves its checks without a report, and they fail.
define flow_facts
rm -f $(1)/flow_checks.rpt; \
stage=""; \
for name in $(FLOW_CHECKED); do \
  if [ -f $(FLOW_RESULTS_DIR)/$$name.odb ]; then stage=$$name; break; fi; \
done; \
if [ -z "$$stage" ]; then echo "FAIL flow: no stage was reached"; exit 1; fi; \
$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/flow_checks.tcl CHECK_STAGE=$$stage \
  RUN_LOG_NAME_STEM=flow_checks REPORTS_DIR=$(1) $(2) > $(1)/flow_checks.log 2>&1 \
  || { tail -20 $(1)/flow_checks.log; exit 1; }
endef

flow-check:
	mkdir -p $(FLOW_REPORTS_DIR)
	$(call flow_facts,$(FLOW_REPORTS_DIR),)
	$(PYTHON) scripts/check_flow.py --reports $(FLOW_REPORTS_DIR) --logs $(FLOW_LOGS_DIR) \
	  --pending signoff/pending

# The CI runs the stages as far as they go; the check then judges them
ci-flow:
	$(FLOW_MAKE) $(FLOW_KEEP) $(FLOW_CI_STAGE) || echo "flow stopped before $(FLOW_CI_STAGE)"
	$(MAKE) --no-print-directory flow-check

# Planted case: the constraints with one port name mistyped must fail the
# constraints check, naming that port
FLOW_PLANTED_SDC ?= tests/cases/flow_unmatched_port.sdc
FLOW_PLANTED_SEEN ?= fetch4_req_valid

flow-check-planted:
	mkdir -p $(FLOW_PLANTED_DIR)
	$(call flow_facts,$(FLOW_PLANTED_DIR),CHECK_SDC=$(abspath $(FLOW_PLANTED_SDC)))
	$(PYTHON) scripts/check_flow.py --reports $(FLOW_PLANTED_DIR) --logs $(FLOW_LOGS_DIR) \
	  --pending signoff/pending > $(FLOW_PLANTED_DIR)/check_flow.txt; \
	status=$$?; \
	grep -A2 '^FAIL constraints' $(FLOW_PLANTED_DIR)/check_flow.txt; \
	if [ $$status -eq 1 ] && grep -A5 '^FAIL constraints' $(FLOW_PLANTED_DIR)/check_flow.txt \
	    | grep -q "$(FLOW_PLANTED_SEEN)"; then \
	  echo "planted case $(notdir $(FLOW_PLANTED_SDC)): failed as expected"; \
	else \
	  echo "planted case $(notdir $(FLOW_PLANTED_SDC)): not caught (exit $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The layout tool's database is read through its DEF, by OpenROAD, which
# draws the picture
FLOW_PICTURE_STAGE ?= 3_place
FLOW_PICTURE       ?= build/flow/$(FLOW_VARIANT)_$(FLOW_PICTURE_STAGE).png

.PHONY: flow-picture
flow-picture:
	$(FLOW_MAKE) $(FLOW_PICTURE_STAGE).odb.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_RESULTS_DIR)/$(FLOW_PICTURE_STAGE).odb.def \
	  IMAGE_FILE=$(abspath $(FLOW_PICTURE)) $(FLOW_MAKE) OPENROAD_EXE=$$(command -v openroad) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=picture

# Picture coloured by unit, with each unit's cell count and centre in a
# table beside it
FLOW_UNIT_PICTURE = build/flow/$(FLOW_VARIANT)_$(FLOW_PICTURE_STAGE)_units.png
FLOW_UNIT_BOXES   = $(abspath $(FLOW_UNIT_PICTURE:.png=.boxes))

.PHONY: unit-picture
unit-picture:
	$(FLOW_MAKE) $(FLOW_PICTURE_STAGE).odb.def
	rm -f $(FLOW_UNIT_BOXES)
	DEF_FILE=$(FLOW_RESULTS_DIR)/$(FLOW_PICTURE_STAGE).odb.def BOXES_FILE=$(FLOW_UNIT_BOXES) \
	  $(FLOW_MAKE) OPENROAD_EXE=$$(command -v openroad) LOG_DIR=$(abspath $(dir $(FLOW_UNIT_PICTURE))) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/unit_picture.tcl \
	  RUN_LOG_NAME_STEM=$(notdir $(basename $(FLOW_UNIT_PICTURE)))
	$(PYTHON) scripts/unit_picture.py --boxes $(FLOW_UNIT_BOXES) --image $(FLOW_UNIT_PICTURE) \
	  --table $(FLOW_UNIT_PICTURE:.png=.txt) --title "icache $(FLOW_VARIANT) $(FLOW_PICTURE_STAGE)"
	rm -f $(FLOW_UNIT_BOXES)
