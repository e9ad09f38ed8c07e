# SRAMS ON THE REGISTER TREE
# Each SRAM gets a strong buffer of its own beside its clock pin, which lies at the top end of
# the macro's pin edge. The buffer is fed from the net that feeds the leaf buffers of the SRAM's
# pin registers, at the leaf buffer nearest the clock pin, so both of its wires stay short. The
# SRAM then sits at the leaf level of the register tree, level with the registers that launch
# into it and capture from it.
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# The register whose output reaches the net through buffers and inverters, else NULL.
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return $inst }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# True when the net reaches the named port through buffers alone.
proc reaches_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

dict for {sram_name port} $::sram_clock_nets {
  set sram [$block findInst $sram_name]

  # Count the leaf nets of the registers that drive the SRAM's inputs. The scan flops have only
  # QN, so an inverter or buffer may stand between a register and its pin.
  set leaves [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set flop [source_flop $net]
    if {$flop eq "NULL"} continue
    set clock [[$flop findITerm CLK] getNet]
    if {$clock ne "NULL" && [reaches_port $clock $port]} {
      dict incr leaves [$clock getName]
    }
  }
  if {![dict size $leaves]} {
    error "no pin register of $sram_name is clocked from $port"
  }

  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf [dict keys $leaves] {
    set leaf_buffer [[driver_of [$block findNet $leaf]] getInst]
    lassign [$leaf_buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set feed [[$leaf_buffer findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$db findMaster $::env(GME_SRAM_CLOCK_BUFFER)] "${sram_name}_clock_buffer"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${sram_name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "Clock tree: %s on %s, %.1f um from the clock pin" $sram_name [$feed getName] [expr {$nearest / 1000.0}]]
}
global_connect
set_dont_touch [get_cells *_clock_buffer]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(GME_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_clock_latency > $reports/4_clock_latency_pre_repair.rpt
report_clock_skew > $reports/4_clock_skew_pre_repair.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Setup at the slow corner, then hold at the fast one. The scan inputs are timed in this mode
# too, so the chain paths get their hold repair here.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency > $reports/4_clock_latency.rpt
report_clock_skew > $reports/4_clock_skew.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/4_cts_hold_paths.rpt
