# HOLD ECO ON THE ROUTED DESIGN
# Hold is repaired after the tree from placement parasitics. Global-route parasitics read the hold
# paths far worse than the extracted layout does, so that stage repairs setup only, and the few
# misses that are left are repaired here from the extracted layout of each corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
source $::env(GME_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# New cells are legalized with every other cell locked, so nothing else moves.
proc legalize_new {existing} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# SLEW
# The functional constraints hold scan_en at 0, so the timer gives its tree no slew and no repair
# sees it, while sign-off judges the slew of every pin (run power-5 found an INVx1 driving ten
# INVx4 of the tree at 380 ps). The case is lifted for this repair. Nets over the limit get
# buffers, and a cell is resized only within its footprint.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators -digits 1
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set existing [instance_names]
global_route -start_incremental
repair_design -match_cell_footprint
report_check_types -max_slew -violators -digits 1
set_case_analysis 0 [get_ports scan_en]

# HOLD
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end > $reports/5_eco_hold_before.rpt
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(GME_ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again -verbose
legalize_new $existing

# The router keeps the wires of every net whose pins stayed where they were. New and resized
# cells lose the wires of their nets.
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    if {[dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} continue
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
puts "Hold ECO: $added cells added, $resized resized"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
