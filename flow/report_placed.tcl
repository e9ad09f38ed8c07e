# PLACED TIMING
# Setup at the slow corner on the placed design, with placement parasitics, the scan flops,
# the clock gates, the derates and the uncertainty of the constraints. Clocks are ideal.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 1 > $reports/3_placed_paths.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format json > $reports/3_placed_paths.json

# Vt mix of the standard cells
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
dict for {flavour count} $counts {
  puts [format "Vt %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
