# Timing with extracted parasitics at each corner

# The stock report reads the SPEF once for every corner. Read for each corner on its own, the
# fast corner's hold agrees with sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt
file delete $report
foreach corner $::env(CORNERS) {
  set heading [open $report a]
  puts $heading "Corner $corner"
  close $heading
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report
}
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
