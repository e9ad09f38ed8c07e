# HOLD ECO ON THE ROUTED DESIGN
# Hold is repaired after the tree from placement parasitics. Global-route parasitics read the hold
# paths far worse than the extracted layout does, so that stage repairs setup only, and the few
# misses that are left are repaired here. Each round holds one corner alone, as sign-off's hold
# runs do: each port budget counts from the register that the constraints pick from the arrivals
# they see, and with both corners loaded that pick moved the port paths by 2 to 3 ps.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) [lindex $::env(GME_ECO_CORNERS) [expr {$::env(GME_ECO_ROUND) - 1}]]
puts "Hold ECO: round $::env(GME_ECO_ROUND) at the $::env(CORNERS) corner"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# PARASITICS AND CONSTRAINTS
# The parasitics come from the extraction of the slew ECO's layout (flow/eco_rc.tcl), read before
# the constraints so that the port budgets see them. The flow's own constraints file is not read,
# since it names the slow corner's library.
read_spef $::env(RESULTS_DIR)/5_eco.spef
set ::clock_tree_built 1
source $::env(GME_SDC)
set_propagated_clock [all_clocks]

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

# HOLD
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end > $reports/5_eco_hold_before_$::env(GME_ECO_ROUND).rpt
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set existing [instance_names]
global_route -start_incremental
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
if {$added || $resized} {
  detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
}
puts "Hold ECO: $added cells added, $resized resized"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_eco.def
