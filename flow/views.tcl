# LIBRARIES AND DESIGN
set views $::env(VIEWS_DIR)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEWS_DESIGN)
read_spef $views/gme_top_SS.spef

# CONSTRAINTS
# Read as sign-off reads them after the tree, so each port budget names the register nearest
# the mean clock arrival at SS and the file no longer sources the sign-off procedures.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/gme_top.sdc

# ABSTRACT
# Every layer in use is closed over the whole block, so the chip routes no signal across it.
write_abstract_lef -bloat_occupied_layers $views/gme_top.lef
