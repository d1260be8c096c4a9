# ------------------------------------------------------------------------------
# route.mk : clock tree, routing and finishing settings
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Sign-off's view of wires, limits and ports
# ------------------------------------------------------------------------------

# Sign-off extracts the slow corner with the nominal rules' capacitance
# times 1.12 and the fast corner times 0.88. Repair from the clock tree on,
# the ECO rounds and the final report scale each corner's wires alike.
export WIRE_CAPACITANCE_SCALE = slow 1.12 fast 0.88
export CORNER_RC_TCL          = $(FLOW_DIR)/corner_rc.tcl
export CORNER_SPEF_TCL        = $(FLOW_DIR)/corner_spef.tcl

# Sign-off extracts each via with the technology LEF's resistance (20 ohms
# on Via1 to Via4); the database holds the platform's estimate values, a
# tenth of that. Each extraction of the flow (final report, ECO, views)
# sets the LEF's values first (record Timing correlation of the flow and
# sign-off).
export CUT_RESISTANCE_TCL     = $(FLOW_DIR)/cut_resistance.tcl
export PRE_FINAL_REPORT_TCL   = $(CUT_RESISTANCE_TCL)

# Factor on each corner's capacitance for the early side of the final report
# and the ECO (flow/corner_spef.tcl). The flow's extraction reads 3.4 % more
# capacitance than sign-off's, which made hold at the fast corner up to
# 0.08 ns optimistic at SRAM inputs; these are the largest factors tried
# (1, 0.97, 0.95, 0.90) under which no setup end at the slow corner and no
# hold end at the fast one reads more than 3 ps better than sign-off.
export EARLY_CAPACITANCE_SCALE = slow 0.97 fast 0.90

# Percent of Liberty's slew and capacitance limits kept in hand by repair,
# and the setup slack (ns) aimed for at the clock tree and global route
export REPAIR_CAP_MARGIN   = 15
export REPAIR_SLEW_MARGIN  = 15
export REPAIR_SETUP_MARGIN = 0.1

# Each switching port meets a buffer or a hold delay cell, never logic
export PORT_BUFFERS_TCL     = $(FLOW_DIR)/port_buffers.tcl
export FEEDTHROUGH_TCL      = $(FLOW_DIR)/feedthrough.tcl
export PORT_BUFFER_CELL     = sg13g2_buf_4
export PORT_BUFFER_PATTERNS = sg13g2_buf_* sg13g2_dlygate*
export TIE_CELL_PATTERN     = sg13g2_tie*

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The flow unsets SDC_FILE after synthesis; the repair reads the flow's own
# copy of it again
export TREE_SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# Trunks, H-tree and local trees (flow/cts.tcl). IHP's fanout limit of 8
# binds clock buffers too. Spans are the half perimeter of a cluster in um;
# the stage delay (ns, slow corner) sets the balancing steps of
# flow/post_cts.tcl.
export CLOCK_TREE_CELL   = sg13g2_buf_8
export CLOCK_LEAF_CELL   = sg13g2_buf_4
export CLOCK_FANOUT      = 8
export CLOCK_LEAF_SPAN   = 60
export CLOCK_LEVEL_SPAN  = 300
export CLOCK_STAGE_DELAY = 0.15
export CLOCK_TRUNK_PITCH = 400

# The tree builder grows only the pclk tree; these replace the flow's
# CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE
export CTS_ARGS          = -sink_clustering_size 8 -distance_between_buffers 150 -max_skew 0.15

# Macro clock ahead of the registers' mean (flow/post_cts.tcl), in ns
export MACRO_CLOCK_OFFSET     = 0.5
export MACRO_CLOCK_DELAY_CELL = sg13g2_buf_2

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/post_global_route.tcl
export CLOCK_MIN_ROUTING_LAYER = Metal3

# Antennas are repaired once, with a margin, in the hook above
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export ANTENNA_DIODE_CELL           = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN         = 30

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Metal density fill by the platform's rules, after the filler cells
export USE_FILL = 1

# Slack and limits of each corner on sign-off's scaled parasitics
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_corners.tcl

# ------------------------------------------------------------------------------
# ECO rounds (flow/eco.mk)
# ------------------------------------------------------------------------------

# Setup slack aimed for on the extracted wires, for the nets routed again
export ECO_SETUP_MARGIN = 0.05
