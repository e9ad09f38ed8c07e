# SRAM CLOCK LEAD TRIM ON THE ROUTED DESIGN
# The tree step chooses each SRAM's clock path from placement parasitics, which missed the routed
# lead by up to 30 ps, in steps of about 20 ps. Here the leads are read at SS from the extracted
# routed layout, and an SRAM that leads the mean register by less than GME_SRAM_LEAD_FLOOR gets a
# shorter clock path: its buffer one size stronger, its delay buffer taken out, or its tap one level
# further up the tree with the tap buffer and with or without the delay buffer. One that leads by
# more than GME_SRAM_LEAD_CEILING gets the delay buffer, or its buffer one size weaker. These are
# tried in that order, each routed and extracted, until the lead lies within the floor and the
# ceiling. The hold ECO follows, so the SRAM's input paths are repaired against the new clock.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source $::env(GME_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# Midway between the early and the late arrival of the rising edge, as the clock check reads it.
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc sram_leads {} {
  set total 0.0
  set count 0
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getName]
      continue
    }
    if {![is_flop $inst]} continue
    set pin "[$inst getName]/CLK"
    if {"clk" ni [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]} continue
    set total [expr {$total + [arrival $pin]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set leads [dict create]
  foreach sram $srams {
    dict set leads $sram [expr {$mean - [arrival "$sram/clk"]}]
  }
  return $leads
}

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_clock_trim.spef
  read_spef $::env(RESULTS_DIR)/5_clock_trim.spef
}

# SRAM CLOCK PATHS
# Buffer, gate, the delay buffers from the tap and the tap net, as the tree step built them.
proc sram_path {sram} {
  set block [ord::get_db_block]
  set buffer [$block findInst "${sram}_clock_buffer"]
  if {$buffer eq "NULL"} {
    error "Clock trim: $sram has no clock buffer ${sram}_clock_buffer"
  }
  set gate [[driver_of [[$buffer findITerm A] getNet]] getInst]
  set delays {}
  set net [[$gate findITerm CLK] getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match "${sram}_clock_delay_*" [[$driver getInst] getName]]} break
    set delays [linsert $delays 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict create buffer $buffer gate $gate delays $delays feed $net size [[$buffer getMaster] getName]
}

# Rebuilds the path from the tap net through the tap buffer, beside the tap net's driver, and the
# delay buffer, at the gate, all legalized later. Returns the nets whose wires must go.
proc set_path {sram path feed stages size} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer [dict get $path buffer]
  set gate [dict get $path gate]
  set touched [list $feed [dict get $path feed]]
  foreach inst [list $buffer $gate] {
    $inst setDoNotTouch 0
  }
  set delays [lmap name [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "${sram}_clock_delay_*"] {
    $block findInst $name
  }]
  foreach delay $delays {
    $delay setDoNotTouch 0
  }
  foreach delay $delays {
    set output [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] ne "NULL"} {
    lappend touched [$gate_clock getNet]
    $gate_clock disconnect
  }
  lassign [$gate getLocation] x y
  lassign [[[driver_of $feed] getInst] getLocation] tap_x tap_y
  set net $feed
  for {set stage 1} {$stage <= $stages} {incr stage} {
    if {$stage == 1} {
      set delay [odb::dbInst_create $block [$db findMaster $::env(GME_SRAM_CLOCK_TAP)] "${sram}_clock_delay_$stage"]
      $delay setLocation $tap_x $tap_y
    } else {
      set delay [odb::dbInst_create $block [$db findMaster $::env(GME_SRAM_CLOCK_DELAY)] "${sram}_clock_delay_$stage"]
      $delay setLocation $x $y
    }
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "${sram}_gate_clock_$stage"]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    $delay setDoNotTouch 1
  }
  $gate_clock connect $net
  if {$size ne [[$buffer getMaster] getName]} {
    $buffer swapMaster [$db findMaster $size]
    lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
  }
  foreach inst [list $buffer $gate] {
    $inst setDoNotTouch 1
  }
  lsort -unique $touched
}

# The changes to try for an SRAM that leads too little, in the order of the time that they save,
# or for one that leads too much, in the order of the time that they add. The tap buffer stays.
proc trim_choices {path early} {
  set choices {}
  set feed [dict get $path feed]
  set stages [llength [dict get $path delays]]
  set size [dict get $path size]
  set sizes $::env(GME_SRAM_CLOCK_BUFFERS)
  set position [lsearch -exact $sizes $size]
  if {$early} {
    if {$stages < 2} {
      lappend choices [list $feed [expr {$stages + 1}] $size "one delay buffer more"]
    }
    if {$position >= 0 && $position < [llength $sizes] - 1} {
      lappend choices [list $feed $stages [lindex $sizes [expr {$position + 1}]] "buffer [lindex $sizes [expr {$position + 1}]]"]
    }
    return $choices
  }
  if {$position > 0} {
    lappend choices [list $feed $stages [lindex $sizes [expr {$position - 1}]] "buffer [lindex $sizes [expr {$position - 1}]]"]
  }
  for {set fewer 1} {$stages - $fewer >= 1} {incr fewer} {
    lappend choices [list $feed [expr {$stages - $fewer}] $size "$fewer delay buffers fewer"]
  }
  set driver [driver_of $feed]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set upper [[[$driver getInst] findITerm A] getNet]
    foreach upper_stages {2 1} {
      lappend choices [list $upper $upper_stages $size "one level up on [$upper getName], $upper_stages delay buffers"]
    }
  }
  return $choices
}

# Legalizes the new and resized cells with every other cell locked, then routes the touched nets.
proc reroute {nets} {
  set block [ord::get_db_block]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {_clock_(buffer|delay_[0-9]+)$} [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_clock_trim_drc.rpt -verbose 1
}

# LEADS AS ROUTED
set floor $::env(GME_SRAM_LEAD_FLOOR)
set ceiling $::env(GME_SRAM_LEAD_CEILING)
extract
set before [sram_leads]
dict for {sram lead} $before {
  puts [format "Clock trim: %s leads the mean register by %.1f ps at SS as routed" $sram $lead]
}

# TRIALS
# Every SRAM outside the floor and the ceiling takes each of its choices in turn, one a round, and
# the first choice that lands within them is kept, else the one that comes nearest. A change on a
# tree net also moves the registers below it, and so the mean, so an SRAM that leaves the bounds
# in this way is trimmed in a further pass.
proc outside {lead} {
  expr {$lead < $::env(GME_SRAM_LEAD_FLOOR) ? $::env(GME_SRAM_LEAD_FLOOR) - $lead
        : ($lead > $::env(GME_SRAM_LEAD_CEILING) ? $lead - $::env(GME_SRAM_LEAD_CEILING) : 0.0)}
}

proc apply_choices {picks} {
  remove_fillers
  global_route -start_incremental
  set touched {}
  dict for {sram choice} $picks {
    lassign $choice feed stages size text
    lappend touched {*}[set_path $sram [sram_path $sram] $feed $stages $size]
  }
  reroute [lsort -unique $touched]
  extract
  sram_leads
}

set trimmed {}
set round 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set trials [dict create]
  dict for {sram lead} [sram_leads] {
    if {[outside $lead] == 0.0 || $sram in $trimmed} continue
    lappend trimmed $sram
    set path [sram_path $sram]
    set routed [list [dict get $path feed] [llength [dict get $path delays]] [dict get $path size] "the path as routed"]
    dict set trials $sram [dict create choices [concat [trim_choices $path [expr {$lead > $ceiling}]] [list $routed]] \
      results [list [list $routed $lead]]]
  }
  if {![dict size $trials]} break

  set longest [tcl::mathfunc::max {*}[lmap {sram trial} $trials {llength [dict get $trial choices]}]]
  for {set index 0} {$index < $longest - 1} {incr index} {
    incr round
    set picks [dict create]
    dict for {sram trial} $trials {
      if {$index < [llength [dict get $trial choices]] - 1} {
        dict set picks $sram [lindex [dict get $trial choices] $index]
      }
    }
    set leads [apply_choices $picks]
    dict for {sram choice} $picks {
      set lead [dict get $leads $sram]
      puts [format "Clock trim: round %d, %s with %s leads by %.1f ps" $round $sram [lindex $choice 3] $lead]
      dict with trials $sram {
        lappend results [list $choice $lead]
      }
    }
  }

  set picks [dict create]
  dict for {sram trial} $trials {
    set best ""
    foreach result [lrange [dict get $trial results] 1 end] {
      if {[outside [lindex $result 1]] == 0.0} {
        set best $result
        break
      }
    }
    if {$best eq ""} {
      foreach result [dict get $trial results] {
        if {$best eq "" || [outside [lindex $result 1]] < [outside [lindex $best 1]]} {
          set best $result
        }
      }
    }
    puts [format "Clock trim: %s keeps %s (%.1f ps in its trial)" $sram [lindex $best 0 3] [lindex $best 1]]
    dict set picks $sram [lindex $best 0]
  }
  incr round
  apply_choices $picks
}

# LEADS AFTER THE TRIM
set after [sram_leads]
dict for {sram lead} $after {
  set path [sram_path $sram]
  puts [format "Clock trim: %s leads the mean register by %.1f ps at SS after the trim (%.1f before), %d delay buffers, %s" \
    $sram $lead [dict get $before $sram] [llength [dict get $path delays]] [dict get $path size]]
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_eco.def
