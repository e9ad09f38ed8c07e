# SRAMS ON THE REGISTER TREE
# Each SRAM's clock gate is placed beside the SRAM's clock pin, which lies at the top end of the
# macro's pin edge, and drives a strong buffer there that drives the pin. The gate is fed from the
# branch nearest the clock pin of the tree that clocks the SRAM's pin registers, one to three
# levels above their leaf buffers, so that the SRAM is clocked about GME_SRAM_CLOCK_LEAD ahead of
# the registers that launch into it. The lead covers the macro's 50 ps of hold at FF, and the setup
# into the SRAM and into the gate's enable has hundreds of ps to spare.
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

# The leads are read from the built tree with placement parasitics, against the mean arrival at
# the clk registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clk_register_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} continue
    set clock_pin [get_pins "[$inst getName]/CLK"]
    if {[lsearch -exact [lmap clock [get_property $clock_pin clocks] {get_name $clock}] clk] < 0} continue
    lappend arrivals [get_property $clock_pin arrival_max_rise]
  }
  return $arrivals
}
set arrivals [clk_register_arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Clock tree: mean arrival %.1f ps over %d clk registers at SS" $register_mean [llength $arrivals]]

proc register_mean {} {
  set arrivals [clk_register_arrivals]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}


dict for {sram_name gate_and_port} $::sram_clock_gates {
  lassign $gate_and_port gate_name port
  set sram [$block findInst $sram_name]
  set gate [$block findInst $gate_name]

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

  # The gate drives the buffer, and the buffer the pin.
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  set gated [$pin getNet]
  $pin disconnect
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $::env(GME_SRAM_CLOCK_BUFFERS) 0]] "${sram_name}_clock_buffer"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set net [odb::dbNet_create $block "${sram_name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set gate_clock [$gate findITerm CLK]

  # One or two buffers stand between the tap and the gate. The first sits beside the tap net's
  # driver, so that the tree net carries a short branch and not the wire to the SRAM. Hung on the
  # tree directly, the eight gates added 55 to 194 um of wire each to three trunk nets, which put
  # the mean register 19 ps later and the units up to 22 ps apart, after the leads and the gated
  # branches had been judged (record taps-1, trial t0).
  set delays {}
  set delay_nets {}
  foreach stage {1 2} {
    set master [expr {$stage == 1 ? $::env(GME_SRAM_CLOCK_TAP) : $::env(GME_SRAM_CLOCK_DELAY)}]
    set delay [odb::dbInst_create $block [$db findMaster $master] "${sram_name}_clock_delay_$stage"]
    $delay setLocation $pin_x $pin_y
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block "${sram_name}_gate_clock_$stage"]
    $delay_net setSigType CLOCK
    [$delay findITerm Y] connect $delay_net
    lappend delays $delay
    lappend delay_nets $delay_net
  }
  proc hang_gate {gate_clock delays delay_nets feed stages} {
    foreach iterm [concat [list $gate_clock] [lmap delay $delays {$delay findITerm A}]] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    [lindex $delays 0] setLocation {*}[[[driver_of $feed] getInst] getLocation]
    set net $feed
    foreach delay [lrange $delays 0 [expr {$stages - 1}]] delay_net [lrange $delay_nets 0 [expr {$stages - 1}]] {
      [$delay findITerm A] connect $net
      set net $delay_net
    }
    $gate_clock connect $net
  }

  # Try the branches one to three levels above the leaf buffer's input, with the tap buffer alone
  # or with a delay buffer after it, and every size of the SRAM's buffer, and keep the choice whose
  # lead over the mean register at the slow corner comes nearest the designed lead. One level of
  # the tree is 45 to 80 ps at SS and the gate adds about one more, a delay buffer about 20 ps and
  # the size of the SRAM's buffer up to 12 ps. The mean is read again for each tap, since the tap
  # loads the tree.
  set candidates {}
  for {set level 1} {$level <= 3} {incr level} {
    set driver [driver_of $feed]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set feed [[[$driver getInst] findITerm A] getNet]
    foreach stages {1 2} {
      hang_gate $gate_clock $delays $delay_nets $feed $stages
      estimate_parasitics -placement
      set mean [register_mean]
      foreach size $::env(GME_SRAM_CLOCK_BUFFERS) {
        $buffer swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        set lead [expr {$mean - [get_property [get_pins "$sram_name/clk"] arrival_max_rise]}]
        # A lead above the aim costs twice, since the clock check's upper bound and the skew
        # limit lie nearer the aim than the hold margin does.
        set miss [expr {$lead > $::env(GME_SRAM_CLOCK_LEAD) ? 2.0 * ($lead - $::env(GME_SRAM_CLOCK_LEAD)) : $::env(GME_SRAM_CLOCK_LEAD) - $lead}]
        lappend candidates [list $miss $level $feed $size $lead $stages]
      }
    }
  }
  if {![llength $candidates]} {
    error "$sram_name: the tree above its pin registers' leaf has no buffer level"
  }
  # The wires of the trunk are estimated long, so a tap one level further up came out up to 22 ps
  # further ahead after routing. The lowest level is kept wherever it comes within 10 ps of the aim.
  set candidates [lsort -real -index 0 $candidates]
  foreach candidate [lsort -integer -index 1 $candidates] {
    if {[lindex $candidate 0] <= 10.0} {
      set candidates [lsearch -all -inline -index 1 $candidates [lindex $candidate 1]]
      break
    }
  }
  lassign [lindex $candidates 0] miss level feed size lead stages
  hang_gate $gate_clock $delays $delay_nets $feed $stages
  $buffer swapMaster [$db findMaster $size]
  foreach delay [lrange $delays $stages end] delay_net [lrange $delay_nets $stages end] {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  }
  puts [format "Clock tree: %s gated by %s on %s, %d levels above its pin registers' leaf, %d delay buffers, buffer %s, %.1f ps ahead of the mean register at SS, %.1f um from the clock pin" \
    $sram_name $gate_name [$feed getName] $level $stages $size $lead [expr {$nearest / 1000.0}]]
}
# LATE GATED BRANCHES
# Judged once the SRAM gates hang on the tree, since their taps move the registers below them.
# The tree builder hangs a clock gate like a register, on a leaf, and builds the gated branch
# below it, so a gate on a late leaf can put its registers 40 ps behind the mean (the 128 read
# registers of P0 in trial s1). That spread adds to the SRAMs' lead in the skew limit. A gate
# whose registers trail the mean by more than GME_GATED_BRANCH_LAG is tried one level up the tree,
# behind the tap buffer alone or with a delay buffer, and the choice nearest the mean is kept.
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend sinks "[$inst getName]/CLK"
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend sinks {*}[gated_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

proc branch_lag {sinks mean} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [get_property [get_pins $sink] arrival_max_rise]}]
  }
  expr {$total / [llength $sinks] - $mean}
}

# Connects the gate's clock to the net through the first STAGES delay buffers, the first of them
# beside the net's driver, as for the SRAM gates.
proc hang_on {gate_clock delays delay_nets net stages} {
  foreach iterm [concat [list $gate_clock] [lmap delay $delays {$delay findITerm A}]] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  [lindex $delays 0] setLocation {*}[[[driver_of $net] getInst] getLocation]
  foreach delay [lrange $delays 0 [expr {$stages - 1}]] delay_net [lrange $delay_nets 0 [expr {$stages - 1}]] {
    [$delay findITerm A] connect $net
    set net $delay_net
  }
  $gate_clock connect $net
}

# A move changes the load of the net that the gate leaves and of the one it joins, and the mean,
# so the gates not yet moved are judged again after a pass that moved one, up to three passes. A
# gate moves once at most, since a level is more than any lag.
set sram_gate_names [lmap {sram gate_and_port} $::sram_clock_gates {lindex $gate_and_port 0}]
set gates {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [$gate getName] ni $sram_gate_names
      && [llength [gated_sinks [[$gate findITerm GCLK] getNet]]]} {
    lappend gates $gate
  }
}
set lifted [dict create]
set moves 1
for {set pass 1} {$pass <= 3 && $moves} {incr pass} {
  set moves 0
  set arrivals [clk_register_arrivals]
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach gate $gates {
    if {[dict exists $lifted [$gate getName]]} continue
    set gate_clock [$gate findITerm CLK]
    set feed [$gate_clock getNet]
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    set lag [branch_lag $sinks $register_mean]
    set driver [driver_of $feed]
    if {$lag <= $::env(GME_GATED_BRANCH_LAG) || $driver eq "NULL"
        || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    lassign [$gate getLocation] gate_x gate_y
    set delays {}
    set delay_nets {}
    foreach stage {1 2} {
      set master [expr {$stage == 1 ? $::env(GME_SRAM_CLOCK_TAP) : $::env(GME_SRAM_CLOCK_DELAY)}]
      set delay [odb::dbInst_create $block [$db findMaster $master] "[$gate getName]_clock_delay_${pass}_$stage"]
      $delay setLocation $gate_x $gate_y
      $delay setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block "[$gate getName]_gate_clock_${pass}_$stage"]
      $delay_net setSigType CLOCK
      [$delay findITerm Y] connect $delay_net
      lappend delays $delay
      lappend delay_nets $delay_net
    }
    set best [list [expr {abs($lag)}] $feed 0 $lag]
    foreach stages {1 2} {
      hang_on $gate_clock $delays $delay_nets $upper $stages
      estimate_parasitics -placement
      set moved [branch_lag $sinks $register_mean]
      if {abs($moved) < [lindex $best 0]} {
        set best [list [expr {abs($moved)}] $upper $stages $moved]
      }
    }
    lassign $best miss net stages moved
    hang_on $gate_clock $delays $delay_nets $net $stages
    foreach delay [lrange $delays $stages end] delay_net [lrange $delay_nets $stages end] {
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    }
    estimate_parasitics -placement
    if {$net ne $feed} {
      incr moves
      dict set lifted [$gate getName] 1
      puts [format "Clock tree: pass %d, gate %s moved from %s to %s with %d delay buffers, its %d registers from %+.1f to %+.1f ps against the mean at SS" \
        $pass [$gate getName] [$feed getName] [$net getName] $stages [llength $sinks] $lag $moved]
    }
  }
}

# The gates as they stand, against the mean that the SRAMs' leads count from.
set arrivals [clk_register_arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Clock tree: mean arrival %.1f ps over %d clk registers at SS after the gated branches" $register_mean [llength $arrivals]]
foreach gate $gates {
  set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
  puts [format "Clock tree: gate %s on %s, its %d registers at %+.1f ps against the mean at SS" \
    [$gate getName] [[[$gate findITerm CLK] getNet] getName] [llength $sinks] [branch_lag $sinks $register_mean]]
}

global_connect
set_dont_touch [get_cells {*_clock_buffer *_clock_delay_*}]
set_dont_touch [get_cells [lmap {sram gate_and_port} $::sram_clock_gates {lindex $gate_and_port 0}]]

# SPARE FLOPS
# Held from here on, like the other spares. The tree builder stops on a held flop.
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfh_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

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

# The platform bars the kit's delay cells along with every other xp cell. Hold repair may use
# them, since an HB4xp67 gives about the delay of two BUFx4 in the area of one.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells

# The SRAM inputs' hold is left to the hold ECO on the routed design, which follows the SRAM clock
# trim. Placement parasitics put the SRAM leads 15 to 30 ps above the routed ones, so hold cells
# chosen here fit a clock that the trim then changes (trial sp3: 307 cells on SRAM inputs, against
# 56 in run speed-3).
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend sram_inputs [get_pins "[$inst getName]/[$mterm getName]"]
    }
  }
}
set_false_path -hold -to $sram_inputs
repair_timing_helper -hold -hold_missed_only
unset_path_exceptions -hold -to $sram_inputs
set_dont_use $delay_cells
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

# The leads and the gated branches as the tree step leaves them
set register_mean [register_mean]
dict for {sram_name gate_and_port} $::sram_clock_gates {
  puts [format "Clock tree: %s leads the mean register by %.1f ps at SS at the end of the tree step" \
    $sram_name [expr {$register_mean - [get_property [get_pins "$sram_name/clk"] arrival_max_rise]}]]
}
foreach gate $gates {
  puts [format "Clock tree: gate %s, its registers at %+.1f ps against the mean at SS at the end of the tree step" \
    [$gate getName] [branch_lag [gated_sinks [[$gate findITerm GCLK] getNet]] $register_mean]]
}
