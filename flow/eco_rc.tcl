# PARASITICS FOR THE HOLD ECO
# Extracted from the DEF as sign-off extracts the final layout, so that the ECO repairs against
# the figures that sign-off will read. The router's own extraction of the release 1.2 layout read
# about 9% more capacitance, and the FF hold path from scan_in[1] 2.3 ps kinder than sign-off.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco.def

# The LEF gives the cut layers no resistance. They take the routed database's, in ohms.
set cuts [open $::env(RESULTS_DIR)/5_eco_cuts.txt]
while {[gets $cuts line] >= 0} {
  lassign $line layer ohms
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
close $cuts
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
