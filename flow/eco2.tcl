# METAL-ONLY ECO ON RELEASE 1.5: VERSION 3
# The connections in eco/spares.csv wire spare cells of release 1.5 into the APB register unit
# and one scan chain. No cell is added, moved, resized or removed and the fill stays, so only
# the wires of the touched nets change, on the signal layers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_release.odb 5_release.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set started [clock milliseconds]
source $::env(GME_ECO_SIGNALS)

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A cell by its netlist name, up to the $ suffix that synthesis gives registers
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set found [lmap inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {set inst} else continue
  }]
  if {[llength $found] != 1} {
    error "ECO: $name names [llength $found] cells"
  }
  lindex $found 0
}

# A spare is free while every connected input is on one of the spare tie nets
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

# PLAN
set plan {}
set handle [open $::env(GME_ECO_PLAN)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "instance,pin,net"} continue
  set fields [split $line ","]
  if {[llength $fields] != 3} {
    error "ECO: plan line '$line' does not have three fields"
  }
  lappend plan $fields
}
close $handle

# Every reference is resolved on the design before the change.
set new_nets {}
set rows {}
foreach row $plan {
  lassign $row cell_name pin reference
  set inst [find_cell $cell_name]
  if {[$inst findITerm $pin] eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  if {[string index $reference 0] eq "@"} {
    set signal [string range $reference 1 end]
    if {![dict exists $eco_signals $signal]} {
      error "ECO: no net was proved for $signal"
    }
    set net [$block findNet [dict get $eco_signals $signal]]
  } elseif {[string match eco2_* $reference]} {
    set net $reference
    if {[lsearch -exact $new_nets $reference] < 0} {
      lappend new_nets $reference
    }
  } elseif {[regexp {^(.+)/(\w+)$} $reference -> source_name source_pin]} {
    set iterm [[find_cell $source_name] findITerm $source_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: $reference is on no net"
    }
    set net [$iterm getNet]
  } else {
    error "ECO: cannot read the net '$reference'"
  }
  if {$net eq "NULL"} {
    error "ECO: the net of $reference is missing"
  }
  lappend rows [list $inst $pin $net]
}

set spares {}
foreach row $rows {
  set inst [lindex $row 0]
  if {[string match spare_* [$inst getName]] && [lsearch -exact $spares $inst] < 0} {
    if {![is_free $inst]} {
      error "ECO: [$inst getName] is not a free spare"
    }
    lappend spares $inst
  } elseif {![string match spare_* [$inst getName]] && [lindex $row 1] ni {D SI}} {
    error "ECO: the plan moves pin [lindex $row 1] of release cell [$inst getName]; only D and SI may move"
  }
}
puts "ECO: [llength $spares] spares, [llength $new_nets] new nets, [llength $rows] connections"
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts [format "ECO: uses %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y]]
}

# TIMING BEFORE THE CHANGE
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

proc slack {delay scene {pin ""}} {
  if {$pin eq ""} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $scene]
  }
  if {![llength $paths]} {
    return ""
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc report_pins {label mode pins} {
  foreach pin $pins {
    foreach corner $::env(CORNERS) {
      set setup [slack max $corner $pin]
      set hold [slack min $corner $pin]
      if {$setup eq "" || $hold eq ""} {
        error "ECO: no timed path to $pin at the $corner corner in $mode mode"
      }
      puts [format "ECO: %s, %s mode, %s %s setup %+.1f ps, hold %+.1f ps" $label $mode $pin $corner \
        $setup $hold]
      report_checks -to [get_pins $pin] -path_delay min_max -scenes $corner -digits 1 -fields {cap slew} \
        >> $::env(REPORTS_DIR)/5_6_eco2_paths.rpt
    }
  }
}

proc report_block {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO: %s, block %s worst setup %+.1f ps, worst hold %+.1f ps" $label $corner \
      [slack max $corner] [slack min $corner]]
  }
}

# Endpoints whose fan-in changes: D and SI pins that the plan moves or gives a new net
proc changed_endpoints {rows} {
  set pins {}
  foreach row $rows {
    lassign $row inst pin
    if {$pin in {D SI}} {
      lappend pins "[$inst getName]/$pin"
    }
  }
  lsort -unique $pins
}

# Existing signal nets that the plan taps, for the paths that already run through them
set tapped {}
foreach row $rows {
  set net [lindex $row 2]
  if {[lsearch -exact $new_nets $net] < 0 && [$net getSigType] eq "SIGNAL"} {
    lappend tapped [$net getName]
  }
}
set tapped [lsort -unique $tapped]

proc driver_pin {name} {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "ECO: net $name has no driving cell"
}

# Worst setup at the slow corner and hold at the fast one of every path through each tapped net.
# A net may have none in a mode: the scan enable is held there, and the access fields' hold paths
# into clk are exceptions.
proc report_through {label nets} {
  lassign $::env(CORNERS) slow fast
  foreach name $nets {
    set pin [driver_pin $name]
    set worst {}
    foreach delay {max min} corner [list $slow $fast] {
      set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $corner \
        -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        lappend worst [format %+.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
      } else {
        lappend worst "none"
      }
    }
    puts [format "ECO: %s, through %s (%s) setup %s %s, hold %s %s (ps)" $label $name $pin \
      $slow [lindex $worst 0] $fast [lindex $worst 1]]
  }
}

file delete $reports/5_6_eco2_paths.rpt
define_process_corner -ext_model_index 0 X
set func_sdc $::env(GME_SDC)
set shift_sdc [file join [file dirname $func_sdc] gme_shift.sdc]
set before_pins [lmap pin [changed_endpoints $rows] {
  if {[string match spare_* $pin]} continue else {set pin}
}]
extract_corners $::env(RESULTS_DIR)/5_6_eco2_before.spef
load_mode $func_sdc
report_block before
report_through before $tapped
report_pins before func $before_pins
load_mode $shift_sdc
report_pins before shift $before_pins

# WIRE LENGTH BEFORE
set length_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set length_before [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# RECONNECTION
# Spares, their tie nets and the hold cells are dont_touch, which is lifted for the edit alone.
global_route -start_incremental
foreach name $new_nets {
  odb::dbNet_create $block $name
}
set touched [dict create]
foreach row $rows {
  lassign $row inst pin net
  if {[lsearch -exact $new_nets $net] >= 0} {
    set net [$block findNet $net]
  }
  set iterm [$inst findITerm $pin]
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
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set touched [$net getName] 1
}

# ROUTING OF THE TOUCHED NETS
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set routed [clock milliseconds]
set drc_report $reports/5_6_eco2_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set route_seconds [expr {([clock milliseconds] - $routed) / 1000.0}]

# ROUTING RESULT
# The router may also move wires of nets next to the touched ones, so every net is compared.
if {![file exists $drc_report]} {
  error "ECO: the router wrote no violation report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {!$violations && [file size $drc_report] > 0} {
  error "ECO: $drc_report is not empty but lists no violation"
}
set added 0
set moved {}
set by_layer [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set after [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set before [expr {[dict exists $length_before $name] ? [dict get $length_before $name] : 0}]
  if {[dict exists $touched $name]} {
    if {$after == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "ECO: touched net $name has no wire"
    }
    puts [format "ECO: net %s %.2f um, was %.2f um" $name [microns $after] [microns $before]]
  } elseif {$after != $before} {
    lappend moved $name
  }
  incr added [expr {$after - $before}]
}
puts [format "ECO: %d nets touched, %d more nets changed by the router, %+.2f um of wire" \
  [dict size $touched] [llength $moved] [microns $added]]
if {[llength $moved]} {
  puts "ECO: changed by the router: [join $moved { }]"
}
puts [format "ECO: %d router violations, detailed routing %.1f s" $violations $route_seconds]
if {$violations} {
  error "ECO: the router left $violations violations, see $drc_report"
}

# ANTENNAS
# Repair may only change wires here, so a violation stops the stage.
set antenna_report $reports/5_6_eco2_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
if {![string is integer -strict $antenna_nets]} {
  error "ECO: the antenna check gave no count"
}
puts "ECO: $antenna_nets nets break an antenna rule"
if {$antenna_nets} {
  error "ECO: antenna violations, see $antenna_report"
}

# SCAN RECORD
# The new flop lengthens the chain of the cell whose SI the plan moved.
set scan_record [split [string trim [read [open $::env(GME_ECO_SCAN_RECORD)]]] "\n"]
# The next SI pin or scan_out port after a flop, through the buffers and inverters that repair
# put on the way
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
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $cell]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
          foreach out [$cell getITerms] {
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

proc scan_out_of {inst} {
  set walk $inst
  for {set steps 0} {$steps < 5000} {incr steps} {
    set successor [scan_successor $walk]
    if {[lindex $successor 0] eq "port"} {
      return [lindex $successor 1]
    }
    if {$successor eq ""} {
      error "ECO: the chain after [$inst getName] ends at [$walk getName]"
    }
    set walk [lindex $successor 1]
  }
  error "ECO: the chain after [$inst getName] does not end"
}
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [scan_out_of $inst]
  regexp {\[([0-9]+)\]} $port -> chain
  set updated {}
  foreach line $scan_record {
    if {[regexp "^chain $chain domain (\\S+) length (\[0-9\]+) last (.*)$" $line -> domain length last]} {
      set line "chain $chain domain $domain length [expr {$length + 1}] last $last"
      puts "ECO: [$inst getName] joins scan chain $chain ($domain), now [expr {$length + 1}] flops"
    }
    lappend updated $line
  }
  set scan_record $updated
}
set record [open $reports/scan_chains.txt w]
puts $record [join $scan_record "\n"]
close $record

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# TIMING AFTER THE CHANGE
set after_pins [changed_endpoints $rows]
extract_corners $::env(RESULTS_DIR)/5_6_eco2.spef
load_mode $func_sdc
report_pins after func $after_pins
report_block after
report_through after $tapped
load_mode $shift_sdc
report_pins after shift $after_pins

puts [format "ECO: %.1f s in all" [expr {([clock milliseconds] - $started) / 1000.0}]]
