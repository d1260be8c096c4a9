# ------------------------------------------------------------------------------
# config.mk : flow settings of the instruction cache layout
# ------------------------------------------------------------------------------

export DESIGN_NAME     = icache
export DESIGN_NICKNAME = icache
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
LIB_DIR      = $(PROJECT_DIR)/build/lib
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_DIR     = $(PROJECT_DIR)/flow

export WORK_HOME = $(PROJECT_DIR)/build/flow
export NUM_CORES = 8

# ------------------------------------------------------------------------------
# Netlist, constraints and tools
# ------------------------------------------------------------------------------

export SDC_FILE = $(PROJECT_DIR)/constraints/icache_func.sdc

-include $(PROJECT_DIR)/tools/flow.mk

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Restricted cell views, derived from the kit by scripts/derive_library.tcl
export SC_LEF         = $(LIB_DIR)/sg13g2_stdcell.lef
export DONT_USE_CELLS += $(shell cat $(LIB_DIR)/removed_cells.txt)

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_512x16_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# The kit's fast SRAM views are at -55 C, the closest it has to the fast corner
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES      = $(TYP_LIB_FILES)

# Decap cells break rule M1.b, so only plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline: flow/outline.tcl sizes the core from the netlist unless CORE_AREA
# and DIE_AREA are given here. These are the outline frozen at RTL freeze,
# as flow/outline.tcl derived it from that netlist (62%, 3:1).
export CORE_AREA = 20.16 22.68 3852.48 1300.32
export DIE_AREA  = 0 0 3872.64 1323.00
export STARTING_UTILIZATION = 62
export OUTLINE_ASPECT       = 3
export OUTLINE_MARGIN       = 20
export MAX_DIE_AREA         = 7000000

# Scan twin of each flop, for the outline and the swap
export SCAN_FLOP_MAP = sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
                       sg13g2_dfrbp_2   sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
                       sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2

# Macro block: channel widths and halo in um
export MACRO_CHANNEL     = 80
export BANK_CHANNEL      = 120
export BANK_GAP          = 100
export MACRO_HALO        = 6
export GAP_OPENING       = 240
export MACRO_PLACE_HALO  = 0 0

# Highest cell density (percent) in the gap between the banks, under tag
# copy 2: room for the AXI4 and snoop port registers and little more
export AXI_GAP_DENSITY   = 10

# Highest cell density (percent) over the pin edge of tag copies 0 and 1
export PIN_EDGE_DENSITY  = 30

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export POST_TAPCELL_TCL     = $(FLOW_DIR)/openings.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Tracks on the cells' grid (0.48 um across, 0.42 um up) on Metal1 to Metal5
export MAKE_TRACKS   = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Capacity adjustments of the global router (flow/fastroute.tcl and, before
# global routing, flow/pre_global_route.tcl), also used by the count of nets
# per opening. Metal2 carries the cells' pin access and keeps the largest
# reserve; Metal3 to Metal5 keep the platform's own 0.05. Detailed routing
# of the full design takes under a minute with these, so no more is held
# back for its speed (record Capacity adjustments of the global router).
export ROUTING_ADJUSTMENTS = Metal2 0.3 Metal3 0.05 Metal4 0.05 Metal5 0.05

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Just above the density to which the cells fill the free area (0.66 to
# 0.72 in the runs; the placer raises a lower target), which leaves
# routability-driven placement room to spread dense logic
export PLACE_DENSITY          = 0.70
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1

# Empty sites on each side of the valid array's cells
export VALID_ARRAY_PADDING    = 2
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/pre_place.tcl

# Placement regions of the port slices, tag pipes and shared units
# (flow/regions.tcl), off: every region set tried put the slices over their
# pins but left setup 1.8 to 3.2 ns short and 118 to 843 tracks of overflow
# at the first global route, against a met route without them (record Port
# slice regions after the fill group register). UNIT_REGIONS=1 with these
# settings places as run r2b.
export UNIT_REGIONS          ?= 0
export REGION_DENSITY        ?= 0.65
export REGION_MARGIN         ?= 20
export SLICE_LOGIC           ?= 1
export TAG_REGION            ?= over
export TAG_REGION_SEQUENCER  ?= 1
export TAG_REGION_GAP        ?= 40
export TAG_REGION_EXTEND     ?= 0
export TAG_REGION_DENSITY    ?= 0.65
export TAG_REGION_WIDTH      ?= 900
export ARBITER_REGION        ?= 0
export CENTRE_REGION         ?= 0
export CENTRE_REGION_DENSITY ?= 0.4
export VALID_REGION          ?= 0
export VALID_REGION_WIDTH    ?= 1300
export VALID_REGION_WIDTH ?= 1300
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/legalize.tcl

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_CLK        = 15
export SCAN_BUFFER            = sg13g2_buf_4
export SCAN_TRUNK_BUFFER      = sg13g2_buf_8
export SCAN_TREE_FANOUT       = 8

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export HOLD_SLACK_MARGIN = 0.1

# Own trees, clock offsets, routing and antenna settings
include $(FLOW_DIR)/route.mk
