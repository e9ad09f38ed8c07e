# TIMING BY CORNER
# The stock report reads the SPEF once for all corners. It is read again for each corner, as
# sign-off reads it, so the fast corner's hold is not a few ps off.
set reports $::env(REPORTS_DIR)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/6_${corner}_setup_paths.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/6_${corner}_hold_paths.rpt
}
report_clock_latency > $reports/6_clock_latency.rpt
report_clock_skew > $reports/6_clock_skew.rpt
report_design_area
