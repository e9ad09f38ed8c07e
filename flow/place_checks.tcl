# PLACEMENT CHECKS
# The flow stops here on an unconstrained endpoint, an illegal macro or an unconnected supply.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
  upvar faults faults
  puts "Placement check: $text"
  incr faults
}

# Constraints: unconstrained endpoints, unclocked registers, loops. The reset pins carry no
# input delay by design, so the input delay check is left out.
set setup_report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set report [open $setup_report]
set text [string trim [read $report]]
close $report

# The spare flops' clocks are tied low by design, so their clock pins, and only those, may be
# reported as unclocked.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfh_* [$inst getName]]} { incr spare_flops }
}
set lines [split $text \n]
set spare_clocks [lsearch -all -regexp $lines {^\s*spare_[a-z_]+_sdfh_[0-9]+/CLK\s*$}]
set unclocked [lsearch -all -regexp $lines {unclocked register/latch pin}]
if {[llength $spare_clocks] == $spare_flops && [llength $unclocked] == 1
    && [regexp {There (is|are) ([0-9]+) unclocked} [lindex $lines $unclocked] -> verb count]
    && $count == $spare_flops} {
  foreach index [lsort -integer -decreasing [concat $unclocked $spare_clocks]] {
    set lines [lreplace $lines $index $index]
  }
  set text [string trim [join $lines \n]]
  puts "Placement check: $spare_flops spare flops with their clocks tied low"
}
if {$text ne ""} {
  puts $text
  fault "check_setup is not clean, see $setup_report"
}

# Macros inside the core, on the grid and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [string compare [$first getName] [$second getName]] > 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "[$first getName] overlaps [$second getName]"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Vt mix: SLVT at most 32% of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} continue
  incr cells
  if {$flavour eq "SL"} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "Placement check: SLVT %d of %d cells (%.1f%%)" $slvt $cells $share]
if {$share > 32.0} {
  fault [format "SLVT share %.1f%% is over 32%%" $share]
}

if {$faults} {
  error "$faults placement check faults"
}
