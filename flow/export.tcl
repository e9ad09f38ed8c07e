# PLACED VIEWS
# The placed design as DEF for sign-off's early run and the checks, and as Verilog for the
# equivalence check. Taps carry no logic and stay out of the netlist.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
