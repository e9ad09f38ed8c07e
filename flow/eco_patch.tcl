# FUNCTIONAL ECO ON A ROUTED RELEASE
# Written for ECO 1 (version 2 on the routed release 1.0, record runs/eco-1.rst, driven by the
# Makefile of commit a985692) and kept for the next ECO. It finds every object by query: new flops
# join the scan chain of the nearest flop of their clock, on that flop's leaf buffer.
# The functional patch comes from scripts/eco_patch.py. Every 1.0 cell keeps its place, the new
# cells go into the free sites nearest their loads, and only the nets that the patch touched are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_release.odb 5_release.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
source $::env(GME_ECO_PATCH)

set ::clock_tree_built 1
source $::env(GME_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Nets whose pins change lose their wires, so the router draws them anew.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Scan successor of a flop: the next flop's SI pin, or the chain's scan_out port, through the
# buffers that hold repair and port buffering put on the way.
proc scan_successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst $iterm]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# TIMING BEFORE THE CHANGE
# The endpoints that the patch rewires, from the extracted layout of release 1.0.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(GME_ECO_SPEF)
}
set endpoints {}
foreach entry $eco_rewired {
  lappend endpoints [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "name == D"]
}
foreach delay {max min} check {setup hold} {
  report_checks -to [concat {*}$endpoints] -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 -format end > $reports/eco1_before_${check}.rpt
  set worst [sta::worst_slack_cmd $delay]
  puts [format "ECO: before, block worst %s slack %.1f ps" $check [expr {$worst * 1e12}]]
}

# INCREMENTAL ROUTING
global_route -start_incremental
set existing [instance_names]

# PATCH NETS AND CELLS
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master x y pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    connect $inst $pin [find_net $net_name]
    touch [find_net $net_name]
  }
  lappend new_cells $inst
}

# REWIRED REGISTERS
foreach entry $eco_rewired {
  lassign $entry name pin old new
  set iterm [[find_inst $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "ECO: $name/$pin is on [[$iterm getNet] getName], not $old"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $new]
  touch [find_net $new]
}

# SWEPT CELLS
set removed {}
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# NEW REGISTERS
# Each goes into the clk chain of the nearest ungated clk flop that feeds the next SI pin
# directly, after that flop, and takes that flop's clock leaf and scan enable.
set scan_record [split [string trim [read [open $::env(GME_ECO_SCAN_RECORD)]]] "\n"]
foreach entry $eco_registers {
  lassign $entry name master x y pins
  set scan_master [string map {DFFHQNx1 SDFHx1} $master]
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance >= $best_distance} continue
    set successor [scan_successor $inst]
    if {[lindex $successor 0] ne "flop"} continue
    if {[[[lindex $successor 2] getNet] getName] ne [[[$inst findITerm QN] getNet] getName]} continue
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "ECO: no clk scan flop found for $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    connect $inst $pin [find_net $net_name]
    touch [find_net $net_name]
  }
  set clock [[$best findITerm CLK] getNet]
  connect $inst CLK $clock
  touch $clock
  connect $inst SE [[$best findITerm SE] getNet]
  touch [[$best findITerm SE] getNet]
  set successor [scan_successor $best]
  set next_si [lindex $successor 2]
  set chain_in [[$best findITerm QN] getNet]
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  connect $inst SI $chain_in
  touch $chain_in
  lappend new_cells $inst
  puts "ECO: $name after [$best getName] in the scan chain, clock [$clock getName]"

  # Chain of the new flop, by walking to its scan_out port
  set walk $inst
  set steps 0
  while {1} {
    set successor [scan_successor $walk]
    if {[lindex $successor 0] eq "port"} break
    if {$successor eq "" || [incr steps] > 5000} {
      error "ECO: the chain after $name does not reach a scan_out port"
    }
    set walk [lindex $successor 1]
  }
  regexp {\[([0-9]+)\]} [lindex $successor 1] -> chain
  set updated {}
  foreach line $scan_record {
    if {[regexp "^chain $chain domain (\\S+) length (\[0-9\]+) last (.*)$" $line -> domain length last]} {
      set line "chain $chain domain $domain length [expr {$length + 1}] last $last"
    }
    lappend updated $line
  }
  set scan_record $updated
  puts "ECO: $name joins scan chain $chain"
}
set record [open $reports/scan_chains.txt w]
puts $record [join $scan_record "\n"]
close $record

# PLACEMENT
# Fill gives way near each new cell, then the new cells are legalized with every 1.0 cell locked.
proc new_instances {existing} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $existing [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend found $inst
    }
  }
  return $found
}

proc make_room {insts} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set window_x [expr {4 * $micron}]
  set window_y [expr {2 * 270 * $micron / 1000}]
  set targets {}
  foreach inst $insts {
    lappend targets [$inst getLocation]
  }
  set removed 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$other getLocation] ox oy
    foreach target $targets {
      lassign $target x y
      if {abs($ox - $x) <= $window_x && abs($oy - $y) <= $window_y} {
        odb::dbInst_destroy $other
        incr removed
        break
      }
    }
  }
  puts "ECO: $removed fill cells give way"
}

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

proc touch_instances {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        touch $net
      }
    }
  }
}

make_room $new_cells
legalize_new $existing
touch_instances $new_cells

# ROUTING OF THE TOUCHED NETS
# The router keeps the wires of every net whose pins stayed where they were.
proc route_touched {fill_prefix} {
  global touched
  set block [ord::get_db_block]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  filler_placement -prefix $fill_prefix $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -verbose 1
  puts "ECO: [dict size $touched] nets routed again"
}

route_touched ECO1_FILLER_

# TIMING OF THE TOUCHED PATHS
# From the extracted layout, at the slow corner for setup and the fast one for hold.
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_touched {stage cells} {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      }
    }
  }
  set pins [lsort -unique [concat {*}$pins]]
  set reports $::env(REPORTS_DIR)
  foreach delay {max min} check {setup hold} {
    report_checks -through $pins -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
      -digits 1 -format end > $reports/eco1_${stage}_${check}.rpt
    report_checks -through $pins -path_delay $delay -digits 1 > $reports/eco1_${stage}_${check}_path.rpt
    set worst [sta::worst_slack_cmd $delay]
    puts [format "ECO: %s, block worst %s slack %.1f ps" $stage $check [expr {$worst * 1e12}]]
  }
}

extract_corners 5_eco1_patch
report_touched patch $new_cells

# REPAIR
# The 1.0 cells are held as they are, so repair sizes and pads only the new logic and the nets
# that it touched. Only endpoints that miss are repaired.
set patch_cells $new_cells
set existing [instance_names]
set touched [dict create]
set patch_masters {}
foreach inst $patch_cells {
  lappend patch_masters [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $patch_cells $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again -verbose
repair_timing -hold -hold_margin $::env(GME_ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves \
  -skip_placing_again -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set repair_cells [new_instances $existing]
set resized {}
foreach inst $patch_cells master $patch_masters {
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
  }
}
puts "ECO: repair added [llength $repair_cells] cells and resized [llength $resized]"
touch_instances $resized
touch_instances $repair_cells
if {[dict size $touched] > 0} {
  make_room [concat $repair_cells $resized]
  legalize_new [dict remove $existing {*}[lmap inst $resized {$inst getName}]]
  route_touched ECO1_REPAIR_FILLER_
} else {
  global_route -end_incremental
}

extract_corners 5_eco1
report_touched final [concat $patch_cells $repair_cells]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
