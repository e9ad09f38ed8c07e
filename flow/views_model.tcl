# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, every view
# takes the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# LIBRARIES
set prefix [dict get {SS WC TT TC FF BC} $corner]
foreach lib [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# DESIGN AND PARASITICS
read_db $::env(VIEWS_DESIGN)
source $::env(VIEWS_TIMER_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/gme_top_$corner.spef
read_spef $views/gme_top_$corner.spef

# CONSTRAINTS
# The functional constraints are read with set_driving_cell skipped, so that no arc counts the
# port driver. The chip's own driver takes its place at the top.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# MODEL
# The writer builds every input check from the single-cycle requirement at the register's clock
# pin. No set_max_delay that we tried reached the model, with or without -to, so the reset pins
# get the plain recovery checks of their synchronizers and their bounds go out in the hand-off SDC.
write_timing_model -library_name gme_top_$corner -cell_name gme_top $views/gme_top_$corner.lib
