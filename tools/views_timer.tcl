# ------------------------------------------------------------------------------
# views_timer.tcl : layout tool's timer settings for the hand-off views
# ------------------------------------------------------------------------------

# By default laypnr times the inputs of a gate that carry copies of one
# signal as switching together. At a voter's output NAND driving a long port
# wire that took 0.29 ns and 0.46 ns of slew off the early edge of
# snoop_ready on layout icache_32, which sign-off does not credit. The model
# is timed input by input, as sign-off times the flat netlist.
set_joint_inputs 0
