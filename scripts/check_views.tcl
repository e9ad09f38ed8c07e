# PORT ARCS OF THE TIMING MODELS
# Two sessions a corner, since the model's cell and the netlist's module share the name gme_top.
# The block part times the routed netlist with its parasitics and writes every port arc to a
# table. The model part times the Liberty model under the same conditions and compares.
set corner $::env(CHECK_CORNER)
set part $::env(CHECK_PART)
set views $::env(VIEWS_DIR)
set work $::env(CHECK_WORK)
set table [file join $work block_$corner.tsv]
set tolerance 10.0

# Input transition (ps) and output load (fF) of each reading. The second and third fall
# between the model's table points, so that its interpolation is checked too.
set points {{0 10} {30 5} {90 30}}

# ARC READINGS
# Every port gets a zero delay on one clock, and both sessions have no uncertainty, so each
# slack gives one arc. An input's setup arc is the period less its setup slack and its hold
# arc the hold slack negated. An output's late clock-to-output is the period less its setup
# slack and its early one the hold slack.
proc slack_of {pin property} {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc port_delays {clock previous} {
  set inputs [all_inputs -no_clocks]
  if {$previous ne ""} {
    unset_input_delay -clock $previous $inputs
    unset_output_delay -clock $previous [all_outputs]
  }
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock [all_outputs]
}

# The timer gives a slack of exactly 0 on both edges and sides at a port that no path crosses
# (a constant or an unused input), which no timed port can have, so such ports are passed by.
proc port_slacks {port} {
  set slacks [dict create]
  foreach side {max min} {
    foreach edge {rise fall} {
      dict set slacks ${side}_$edge [slack_of $port slack_${side}_$edge]
    }
  }
  if {[lsort -unique [dict values $slacks]] eq "0.000000"} {
    return {}
  }
  return $slacks
}

proc read_arcs {clock point} {
  global arcs
  set period [get_property [get_clocks $clock] period]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    dict for {key slack} [port_slacks $port] {
      if {$slack eq ""} continue
      lassign [split $key _] side edge
      if {$side eq "max"} {
        dict set arcs [list $clock $point $name setup_$edge] [expr {$period - $slack}]
      } else {
        dict set arcs [list $clock $point $name hold_$edge] [expr {-$slack}]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict for {key slack} [port_slacks $port] {
      if {$slack eq ""} continue
      lassign [split $key _] side edge
      if {$side eq "max"} {
        dict set arcs [list $clock $point $name late_$edge] [expr {$period - $slack}]
      } else {
        dict set arcs [list $clock $point $name early_$edge] $slack
      }
    }
  }
}

proc clock_names {} {
  lsort [lmap clock [all_clocks] { get_name $clock }]
}

# Clocks other than the arc's own are cut off, because their paths would be timed as crossings.
proc cut_crossings {} {
  foreach launch [clock_names] {
    foreach capture [clock_names] {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
}

# Paths from an input straight to an output, which the model would need as combinational arcs.
proc through_paths {} {
  llength [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1]
}

set arcs [dict create]

if {$part eq "block"} {
  # LIBRARIES AND NETLIST
  set prefix [dict get {SS WC TT TC FF BC} $corner]
  foreach lib [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_verilog $views/gme_top.v
  link_design gme_top

  # CONSTRAINTS
  # The functional constraints as the model writer takes them: no port driver, no port budgets
  # (the arcs are read from zero delays), and no exception with -to or -through, since the
  # writer leaves those out of the model. The skipped exceptions are listed. The wrappers call
  # the timer's commands without {*}, because the timer parses the calling line as a list.
  set skipped_exceptions {}
  set held {set_driving_cell set_input_delay set_output_delay set_false_path set_max_delay \
    set_min_delay set_multicycle_path}
  foreach command $held {
    rename $command functional_$command
  }
  proc set_driving_cell {args} {}
  proc set_input_delay {args} {}
  proc set_output_delay {args} {}
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command {args} [string map [list COMMAND $command] {
      if {[llength [lsearch -all -regexp $args {^-(rise_|fall_)?(to|through)$}]]} {
        lappend ::skipped_exceptions COMMAND
        return
      }
      uplevel 1 [linsert $args 0 functional_COMMAND]
    }]
  }
  read_sdc $::env(CHECK_SDC)
  foreach command $held {
    rename $command {}
    rename functional_$command $command
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  cut_crossings
  puts "Block: [llength $skipped_exceptions] exceptions with -to or -through left out ([lsort -unique $skipped_exceptions])"

  # READINGS
  # Parasitics are read again after every change of load, because the timer keeps the reduced
  # nets of the earlier load until then.
  foreach point $points {
    lassign $point slew load
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
    read_spef $views/gme_top_$corner.spef
    set previous ""
    foreach clock [clock_names] {
      port_delays $clock $previous
      read_arcs $clock $point
      set previous $clock
    }
  }
  set direct [through_paths]

  # TABLE
  file mkdir $work
  set out [open $table w]
  foreach clock [clock_names] {
    puts $out [join [list period $clock [get_property [get_clocks $clock] period]] \t]
  }
  puts $out [join [list through $direct] \t]
  dict for {key value} $arcs {
    puts $out [join [concat arc $key $value] \t]
  }
  close $out
  puts "Block: [dict size $arcs] arc readings written to $table"
  exit 0
}

# MODEL AND ITS WRAPPER
set lib_dir [expr {[info exists ::env(CHECK_LIB_DIR)] ? $::env(CHECK_LIB_DIR) : $views}]
set lib_file [file join $lib_dir gme_top_$corner.lib]
read_liberty $lib_file
set cell [lindex [get_lib_cells */gme_top] 0]

# One wrapper port for each model pin, with the bits of a bus gathered under its name.
set directions [dict create]
set widths [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set directions $bus [get_property $pin direction]
    dict lappend widths $bus $bit
  } elseif {![dict exists $directions $name]} {
    dict set directions $name [get_property $pin direction]
  }
}
set wrapper [file join $work gme_model_$corner.v]
set out [open $wrapper w]
puts $out "// Written by scripts/check_views.tcl from $lib_file."
puts $out "module gme_model ([join [dict keys $directions] {, }]);"
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $widths $name]} {
    set bits [lsort -integer [dict get $widths $name]]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  puts $out "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
puts $out "  gme_top u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design gme_model

# BLOCK READINGS
set block [dict create]
set periods [dict create]
set in [open $table r]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    period { dict set periods [lindex $fields 1] [lindex $fields 2] }
    through { set block_direct [lindex $fields 1] }
    arc { dict set block [lrange $fields 1 4] [lindex $fields 5] }
  }
}
close $in

# CONSTRAINTS
# The clocks are propagated, so the timer takes the model's arcs with the insertion delay that
# they carry. The derates are the chip's, which the top applies to the instance like any cell.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
cut_crossings

# READINGS
foreach point $points {
  lassign $point slew load
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]
  set previous ""
  foreach clock [clock_names] {
    port_delays $clock $previous
    read_arcs $clock $point
    set previous $clock
  }
}
set model_direct [through_paths]

# COMPARISON
# Every reading of both sides goes to a table beside the block's, the faults also to the log.
set out [open [file join $work compare_$corner.tsv] w]
puts $out [join {clock slew_ps load_ff port arc model_ps block_ps difference_ps} \t]
set faults {}
set worst 0.0
set worst_arc ""
foreach key [lsort -unique [concat [dict keys $block] [dict keys $arcs]]] {
  lassign $key clock point port kind
  lassign $point slew load
  set where "$port $kind on $clock at $slew ps, $load fF"
  if {![dict exists $arcs $key]} {
    lappend faults [format "%s: the block has %.1f ps, the model has no arc" $where [dict get $block $key]]
    continue
  }
  if {![dict exists $block $key]} {
    lappend faults [format "%s: the model has %.1f ps, the block has no such path" $where [dict get $arcs $key]]
    continue
  }
  set difference [expr {[dict get $arcs $key] - [dict get $block $key]}]
  puts $out [join [list $clock $slew $load $port $kind [format %.2f [dict get $arcs $key]] \
    [format %.2f [dict get $block $key]] [format %.2f $difference]] \t]
  if {abs($difference) > abs($worst) || $worst_arc eq ""} {
    set worst $difference
    set worst_arc $where
  }
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s: model %.1f ps, block %.1f ps, %+.1f ps apart" $where \
      [dict get $arcs $key] [dict get $block $key] $difference]
  }
}
close $out
if {![dict size $block]} {
  lappend faults "the block gave no arc readings"
}
if {$model_direct != $block_direct} {
  lappend faults "input-to-output paths: the block has $block_direct, the model $model_direct"
}

# REPORT
set label "Views check: $corner"
puts [format "%s %d arc readings at %d points, worst difference %+.1f ps (%s), tolerance %.0f ps" \
  $label [dict size $block] [llength $points] $worst $worst_arc $tolerance]
foreach fault [lrange $faults 0 19] {
  puts "$label FAIL $fault"
}
if {[llength $faults] > 20} {
  puts "$label FAIL and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults]} {
  puts "$label FAIL, [llength $faults] faults in $lib_file"
  exit 1
}
puts "$label PASS, $lib_file"
