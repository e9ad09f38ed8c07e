# GLOBAL ROUTE REPORTS
# Timing after the flow's repair on global-route parasitics, both corners loaded.
set reports $::env(REPORTS_DIR)
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/5_grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/5_grt_hold_paths.rpt
report_clock_skew > $reports/5_grt_clock_skew.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing there. It still runs, so a
# kit with rules is caught before detailed routing.
check_antennas -report_file $reports/5_grt_antennas.rpt
