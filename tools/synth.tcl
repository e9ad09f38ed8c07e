set top $::env(DESIGN_NAME)
set lanes $::env(LANES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The slow corner only. Standard cells come first because the first library sets the units (ps, fF).
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DX4 has no scan twin, and the scan swap after the floorplan only knows DFFHQN and DFFLQN.
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Keep every register of the RTL under its own name and polarity so that the equivalence checks
# and the scan swap can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top -parameter LANES=$lanes {*}$::env(RTL_FILES)
link_design

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# SYNTHESIS
file delete -force $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist $results/1_2_yosys.v
