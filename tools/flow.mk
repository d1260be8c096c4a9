# ------------------------------------------------------------------------------
# flow.mk : layout tool and netlist for the flow
# ------------------------------------------------------------------------------

export OPENROAD_EXE        ?= /usr/local/bin/laypnr
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/syn/icache_synth.v

# Repair prices area low against slack: the block has room to spare, and
# the default price left undersized drivers on long wires
export PNR_AREA_PER_PERIOD ?= 20
export PNR_CLOSE_REACHABLE ?= 1

# Port delays stand on a reference register's clock latency, which
# sign-off takes once for both sides; with the derates on that latency the
# tool read port-to-port paths 0.375 ns worse than sign-off
export PNR_PORT_DERATES    ?= data

# Timer settings of the views' sessions (flow/views.tcl)
export VIEWS_TIMER_TCL     ?= $(PROJECT_DIR)/tools/views_timer.tcl
