# ------------------------------------------------------------------------------
# enable_timing.tcl : slack at the SRAM enable pins by corner
# ------------------------------------------------------------------------------

# Run in the flow's environment on a final layout, with ENABLE_SDC naming a
# mode's sign-off constraints and ENABLE_REPORT the report file. Each corner reads
# the final extraction with its own capacitance scale, as the final report
# does.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The port budgets stand on the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(ENABLE_SDC)
set_propagated_clock [all_clocks]

set scratch $::env(REPORTS_DIR)/enable_timing
file mkdir $scratch
source $::env(CORNER_SPEF_TCL)
read_corner_spef $::env(RESULTS_DIR)/6_final.spef $scratch

set report [open $::env(ENABLE_REPORT) w]
puts $report "constraints [file tail $::env(ENABLE_SDC)]"
puts $report [format "%-58s %-6s %9s %9s  %s" pin corner setup hold "worst setup startpoint"]

set pins [get_pins -hierarchical */A_MEN]
if {[llength $pins] != 11} {
  error "[llength $pins] SRAM enable pins, not 11"
}
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
  foreach corner $::env(CORNERS) {
    set late  [find_timing_paths -to $pin -path_delay max -corner $corner]
    set early [find_timing_paths -to $pin -path_delay min -corner $corner]
    set setup none
    set hold  none
    set start ""
    if {[llength $late]} {
      set setup [format %.3f [get_property $late slack]]
      set start [get_full_name [get_property $late startpoint]]
    }
    if {[llength $early]} {
      set hold [format %.3f [get_property $early slack]]
    }
    puts $report [format "%-58s %-6s %9s %9s  %s" [get_full_name $pin] $corner $setup $hold $start]
  }
}
close $report
