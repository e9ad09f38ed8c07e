# SLEW ECO ON THE ROUTED DESIGN
# The functional constraints hold scan_en at 0, so the timer gives its tree no slew and no repair
# sees it, while sign-off judges the slew of every pin (run power-5 found an INVx1 driving ten
# INVx4 of the tree at 380 ps). The case is lifted for this repair, at both corners. Nets over the
# limit get buffers, and a cell is resized only within its footprint.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(GME_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco_slew.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators -digits 1
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -match_cell_footprint
report_check_types -max_slew -violators -digits 1

# The router keeps the wires of every net whose pins stayed where they were. New and resized
# cells lose the wires of their nets.
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} {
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
if {$added} {
  # New cells are legalized with every other cell locked, so nothing else moves.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
global_route -end_incremental
if {$added || $resized} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_slew_drc.rpt -verbose 1
}
puts "Slew ECO: $added cells added, $resized resized"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_eco.def

# The DEF carries no via resistance, so the extraction for the hold ECO takes the database's.
set cuts [open $::env(RESULTS_DIR)/5_eco_cuts.txt w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts $cuts "[$layer getName] [$layer getResistance]"
  }
}
close $cuts
