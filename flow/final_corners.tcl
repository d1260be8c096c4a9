# ------------------------------------------------------------------------------
# final_corners.tcl : final slack and limits on sign-off's parasitics
# ------------------------------------------------------------------------------

# The final report reads its one SPEF for every corner. Here each corner
# gets it again with its own capacitance scale, as sign-off extracts it.
source $::env(CORNER_SPEF_TCL)
read_corner_spef $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)
report_corners "final"

# The flow check judges the final report's metrics, which the flow wrote on
# the nominal extraction; they are written again on the corners' parasitics
report_tns_metric
report_tns_metric -hold
report_worst_slack_metric
report_worst_slack_metric -hold

set report $::env(REPORTS_DIR)/6_corners.rpt
file delete -force $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
