# CLOCK TREE CHECK
# One corner and one mode a session, because a session with several corners mixes their clock
# latencies. Times are in ps, the libraries' unit.
set insertion_limit 350.0
set skew_limit 80.0
set ring_limit 30.0
# Each SRAM is clocked ahead of its pin registers. At SS it must lead the mean register by 15 ps at
# least and by 50 ps at most, so that the skew limit holds. The other corners are reported.
set sram_lead_limits {15.0 50.0}

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set faults 0

# LIBRARIES
set prefix [dict get {SS WC TT TC FF BC} $corner]
foreach lib [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# DESIGN, PARASITICS AND CONSTRAINTS
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set label "$corner $mode"

proc report_fault {text} {
  global faults label
  incr faults
  puts "Clock check: $label FAIL $text"
}

proc report_pass {text} {
  global label
  puts "Clock check: $label pass $text"
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Midway between the early and the late arrival of the rising clock edge.
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# SINKS BY CLOCK
# Flops and SRAM clock pins. The SRAMs are registers of the block, so they count in insertion and
# skew like the flops.
set registers [dict create]
set clock_sinks [dict create]
set srams {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    set pin "[$inst getName]/CLK"
    # A spare flop's clock is tied low until an ECO connects it (specification, section 15).
    if {[string match spare_* [$inst getName]] && ![llength [get_property [get_pins $pin] clocks]]} {
      incr spare_flops
      continue
    }
  } elseif {[[$inst getMaster] isBlock]} {
    set pin "[$inst getName]/clk"
    lappend srams $pin
  } else {
    continue
  }
  set clocks [get_property [get_pins $pin] clocks]
  if {![llength $clocks]} {
    report_fault "$pin has no clock"
  }
  foreach clock $clocks {
    dict lappend clock_sinks [get_name $clock] $pin
    if {[is_flop $inst]} { dict lappend registers [get_name $clock] $pin }
  }
}
puts "Clock check: $label $spare_flops spare flops without a clock left out"
if {[llength $srams] != 8} {
  report_fault "found [llength $srams] SRAM clock pins, expected 8"
}

# INSERTION DELAY AND SKEW
# Insertion is the latest late arrival at a sink. Skew is the spread of the sinks' arrivals,
# taken midway between early and late so that the derates do not count as skew.
foreach clock [lsort [dict keys $clock_sinks]] {
  set late 0.0
  set earliest ""
  set latest ""
  foreach pin [dict get $clock_sinks $clock] {
    set late [expr {max($late, [get_property [get_pins $pin] arrival_max_rise])}]
    set time [arrival $pin]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
      set earliest_pin $pin
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
      set latest_pin $pin
    }
  }
  set skew [expr {$latest - $earliest}]
  set count [llength [dict get $clock_sinks $clock]]
  set text [format "%s insertion %.1f ps (limit %.0f) over %d sinks" $clock $late $insertion_limit $count]
  if {$late > $insertion_limit} { report_fault $text } else { report_pass $text }
  set text [format "%s skew %.1f ps (limit %.0f), arrivals %.1f to %.1f ps (%s to %s)" $clock $skew $skew_limit \
    $earliest $latest $earliest_pin $latest_pin]
  if {$skew > $skew_limit} { report_fault $text } else { report_pass $text }
}

# SRAMS AGAINST THE REGISTERS
# Each SRAM's lead is the mean arrival at the clk flops less the SRAM's own arrival.
set clk_mean [expr {[tcl::mathop::+ {*}[lmap pin [dict get $registers clk] {arrival $pin}]] / [llength [dict get $registers clk]]}]
lassign $sram_lead_limits lead_low lead_high
foreach pin $srams {
  set lead [expr {$clk_mean - [arrival $pin]}]
  if {$corner ne "SS"} {
    puts [format "Clock check: %s SRAM %s at %.1f ps, leads the mean register by %.1f ps" $label \
      [file dirname $pin] [arrival $pin] $lead]
    continue
  }
  set text [format "SRAM %s at %.1f ps, leads the mean register by %.1f ps (designed %.0f to %.0f)" \
    [file dirname $pin] [arrival $pin] $lead $lead_low $lead_high]
  if {$lead < $lead_low || $lead > $lead_high} { report_fault $text } else { report_pass $text }
}

# RING REGISTERS
# The north stage takes ring_in through at most two gates (the valid bit passes its reset), not
# counting buffers and inverters. The south stage drives ring_out through buffers and inverters.
set north {}
foreach bterm [$block getBTerms] {
  if {![string match ring_in_* [$bterm getName]]} continue
  set nets [list [list [$bterm getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gates
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend north "[$inst getName]/CLK" }
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      set next $gates
      if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { incr next }
      if {$next <= 2} { lappend nets [list [[output_of $inst] getNet] $next] }
    }
  }
}
set south {}
foreach bterm [$block getBTerms] {
  if {![string match ring_out_* [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      lappend south "[$inst getName]/CLK"
      break
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
}
set north [lsort -unique $north]
set south [lsort -unique $south]
if {[llength $north] != 65 || [llength $south] != 65} {
  report_fault "found [llength $north] north and [llength $south] south ring registers, expected 65 each"
}
set ring_times [lmap pin [concat $north $south] {arrival $pin}]
set north_mean [expr {[tcl::mathop::+ {*}[lmap pin $north {arrival $pin}]] / max(1, [llength $north])}]
set south_mean [expr {[tcl::mathop::+ {*}[lmap pin $south {arrival $pin}]] / max(1, [llength $south])}]
set spread [expr {[tcl::mathfunc::max {*}$ring_times] - [tcl::mathfunc::min {*}$ring_times]}]
set text [format "ring registers within %.1f ps (limit %.0f), north mean %.1f, south mean %.1f ps" \
  $spread $ring_limit $north_mean $south_mean]
if {$spread > $ring_limit} { report_fault $text } else { report_pass $text }

# CLOCK SLEW
# Every pin of the tree: ports, buffers, gates and the register and SRAM clock pins. It is judged
# only where the constraints set a clock-path limit.
set pins {}
set sinks [dict create]
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk pclk}} { lappend nets [$bterm getNet] }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
      dict set sinks [lindex $pins end] 1
      continue
    }
    set output [output_of $inst]
    lappend pins "[$inst getName]/[[$output getMTerm] getName]"
    lappend nets [$output getNet]
  }
}

proc slew {pin} {
  set found [get_pins $pin]
  expr {max([get_property $found slew_max_rise], [get_property $found slew_max_fall])}
}

set worst 0.0
set worst_pin ""
set worst_sink 0.0
set worst_sink_pin ""
foreach pin $pins {
  set value [slew $pin]
  if {$value > $worst} {
    set worst $value
    set worst_pin $pin
  }
  if {[dict exists $sinks $pin] && $value > $worst_sink} {
    set worst_sink $value
    set worst_sink_pin $pin
  }
}
puts [format "Clock check: %s worst slew %.1f ps at a register or SRAM clock pin (%s)" $label $worst_sink $worst_sink_pin]

set sdc_copy [file join $::env(REPORTS_DIR) "check_clocks_${corner}_${mode}.sdc"]
write_sdc $sdc_copy
set limit ""
set stream [open $sdc_copy]
foreach line [split [read $stream] "\n"] {
  if {[string match "set_max_transition*-clock_path*" $line] && [regexp {\s([0-9]+(?:\.[0-9]+)?)\s} $line -> value]} {
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
  }
}
close $stream
if {$limit eq ""} {
  puts [format "Clock check: %s worst clock slew %.1f ps at %s over %d pins, no clock-path limit in the constraints" \
    $label $worst $worst_pin [llength $pins]]
} else {
  set over 0
  foreach pin $pins {
    if {[slew $pin] > $limit} {
      incr over
    }
  }
  set text [format "clock slew %.1f ps at %s (limit %.1f), %d of %d pins over" $worst $worst_pin $limit $over [llength $pins]]
  if {$over} { report_fault $text } else { report_pass $text }
}

if {$faults} {
  puts "Clock check: $label FAIL, $faults faults"
  exit 1
}
puts "Clock check: $label PASS"
