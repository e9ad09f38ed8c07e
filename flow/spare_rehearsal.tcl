# METAL-ONLY CHANGE ON SPARE CELLS
# One spare NAND2 and one spare flop of the apb_north group are wired into the APB register unit
# and its scan chain on a copy of the routed design. No cell is added, moved, resized or removed
# and the fill stays, so only the wires of the touched nets change.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set started [clock milliseconds]
file delete $reports/6_rehearsal_paths.rpt

# The start of sign-off's comparison, written before any change
write_def $::env(RESULTS_DIR)/6_rehearsal_start.def

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_distance {insts target} {
  lassign [centre $target] target_x target_y
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend keyed [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $inst]
  }
  lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A spare is free while every connected input is on one of the spare tie nets
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc clocks_of {inst} {
  lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_property $clock name}]
}

# The flop whose SI pin sits on this register's QN net, with no buffer between
proc chain_next {register} {
  set net [[$register findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $register} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Worst slack of one pin, or of the block, in ps
proc slack {delay scene {pin ""}} {
  if {$pin eq ""} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $scene]
  }
  if {![llength $paths]} {
    error "Rehearsal: no $delay path at the $scene corner[expr {$pin eq "" ? "" : " to $pin"}]"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc report_slack {label pins} {
  foreach pin $pins {
    foreach corner $::env(CORNERS) {
      set setup [slack max $corner $pin]
      set hold [slack min $corner $pin]
      puts [format "Rehearsal: %s %s %s setup %+.1f ps, hold %+.1f ps" $label $pin $corner $setup $hold]
      report_checks -to [get_pins $pin] -path_delay min_max -scenes $corner -digits 1 \
        >> $::env(REPORTS_DIR)/6_rehearsal_paths.rpt
    }
  }
}

# Both sides of the change are timed from the same extraction, so that the difference between
# them is the change alone.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# A mode is loaded after the parasitics, since its port budgets count from the mean clock arrival
# that they give. The port delays of the mode before are cleared first, so that none outlives it.
proc load_mode {sdc} {
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    unset_input_delay -clock $name [all_inputs]
    unset_output_delay -clock $name [all_outputs]
  }
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
}

proc report_block {label} {
  foreach corner $::env(CORNERS) {
    puts [format "Rehearsal: %s block %s worst setup %+.1f ps, worst hold %+.1f ps" $label $corner \
      [slack max $corner] [slack min $corner]]
  }
}

# TIMING BEFORE THE CHANGE
define_process_corner -ext_model_index 0 X
extract_corners $::env(RESULTS_DIR)/6_rehearsal_start.spef
load_mode $::env(GME_SDC)
report_block before

# SPARES
set group apb_north
set names [lsort -dictionary [lmap inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {$inst getName} else continue
}]]
set spares [lmap name $names {$block findInst $name}]
set nand ""
foreach inst $spares {
  if {[string match NAND2* [[$inst getMaster] getName]] && [is_free $inst]} {
    set nand $inst
    break
  }
}
if {$nand eq ""} {
  error "Rehearsal: group $group has no free NAND2"
}
set flops [lmap inst $spares {
  if {[string match SDFH* [[$inst getMaster] getName]] && [is_free $inst]} {set inst} else continue
}]
if {![llength $flops]} {
  error "Rehearsal: group $group has no free flop"
}
set flop [lindex [by_distance $flops $nand] 0]

# APB REGISTERS
# Synchronizer stages are passed over: a stage that fed the spare would break the rule that each
# stage but the last feeds only the next one.
set registers [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_apb.* $name] && ![string match *u_sync_* $name]
      && [string match SDFH* [[$inst getMaster] getName]]} {set inst} else continue
}]
set anchor ""
foreach register [by_distance $registers $flop] {
  set next [chain_next $register]
  if {$next ne ""} {
    set anchor $register
    break
  }
}
if {$anchor eq ""} {
  error "Rehearsal: no u_apb register near [$flop getName] feeds a scan input directly"
}

# The NAND2 takes registers of the anchor's clock, so that the spare flop makes no new crossing.
set anchor_clocks [clocks_of $anchor]
set sources {}
foreach register [by_distance $registers $nand] {
  if {[clocks_of $register] eq $anchor_clocks} {
    lappend sources $register
  }
  if {[llength $sources] == 2} break
}
if {[llength $sources] < 2} {
  error "Rehearsal: fewer than two u_apb registers on $anchor_clocks"
}
puts "Rehearsal: [$nand getName] takes the QN of [join [lmap inst $sources {$inst getName}] { and }]"
puts "Rehearsal: [$flop getName] on $anchor_clocks, after [$anchor getName] and before [$next getName]"

# SCAN PATH BEFORE THE CHANGE
set shift_sdc [file join [file dirname $::env(GME_SDC)] gme_shift.sdc]
load_mode $shift_sdc
set next_si [$next getName]/SI
report_slack "before, shift mode" [list $next_si]

# WIRE LENGTH BEFORE
set length_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set length_before [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# RECONNECTION
global_route -start_incremental
set touched [dict create]
proc rewire {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "Rehearsal: [$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched [$net getName] 1
}

lassign $sources first second
rewire $nand A [[$first findITerm QN] getNet]
rewire $nand B [[$second findITerm QN] getNet]
set nand_net [odb::dbNet_create $block "[$nand getName]_y"]
rewire $nand Y $nand_net
rewire $flop D $nand_net

rewire $flop CLK [[$anchor findITerm CLK] getNet]
rewire $flop SE [[$anchor findITerm SE] getNet]
rewire $flop SI [[$anchor findITerm QN] getNet]
set scan_net [odb::dbNet_create $block "[$flop getName]_qn"]
rewire $flop QN $scan_net
rewire $next SI $scan_net

# ROUTING OF THE TOUCHED NETS
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set routed [clock milliseconds]
set drc_report $reports/6_rehearsal_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set route_seconds [expr {([clock milliseconds] - $routed) / 1000.0}]

# ROUTING RESULT
# The router may also move wires of nets next to the touched ones, so every net is compared.
if {![file exists $drc_report]} {
  error "Rehearsal: the router wrote no violation report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {!$violations && [file size $drc_report] > 0} {
  error "Rehearsal: $drc_report is not empty but lists no violation"
}
set added 0
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set after [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set before [expr {[dict exists $length_before $name] ? [dict get $length_before $name] : 0}]
  if {[dict exists $touched $name]} {
    if {$after == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "Rehearsal: touched net $name has no wire"
    }
    puts [format "Rehearsal: net %s %.2f um, was %.2f um" $name [microns $after] [microns $before]]
  } elseif {$after != $before} {
    lappend moved $name
  }
  incr added [expr {$after - $before}]
}
puts [format "Rehearsal: %d nets touched, %d more nets changed by the router, %+.2f um of wire" \
  [dict size $touched] [llength $moved] [microns $added]]
if {[llength $moved]} {
  puts "Rehearsal: changed by the router: [join [lrange $moved 0 19] { }]"
}
puts [format "Rehearsal: %d router violations, detailed routing %.1f s" $violations $route_seconds]

orfs_write_db $::env(RESULTS_DIR)/6_rehearsal.odb
write_def $::env(RESULTS_DIR)/6_rehearsal.def

# TIMING AFTER THE CHANGE
extract_corners $::env(RESULTS_DIR)/6_rehearsal.spef
load_mode $shift_sdc
report_slack "after, shift mode" [list [$flop getName]/SI $next_si]
load_mode $::env(GME_SDC)
report_slack "after, functional mode" [list [$flop getName]/D]
report_block after

puts [format "Rehearsal: %.1f s in all" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$violations} {
  error "Rehearsal: the router left $violations violations, see $drc_report"
}
