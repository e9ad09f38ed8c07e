# HOLD CELLS BY CLASS
# Each hold cell is followed through further hold cells, buffers and inverters to the pins that it
# pads, and counted by the first of them: an SRAM input, a flop's D or SI pin, or a gate's input.
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

proc passes_through {inst} {
  expr {[string match hold* [$inst getName]] || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc padded_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
          lappend found {*}[padded_pins [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc class_of {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return "SRAM input" }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    if {$pin eq "SI"} { return "scan input" }
    if {$pin eq "D"} { return "D pin" }
    return "flop $pin"
  }
  return "gate input"
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set class "no load"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set pins [padded_pins [$iterm getNet]]
    if {[llength $pins]} { set class [class_of [lindex $pins 0]] }
  }
  dict incr counts $class
}
puts "Hold cells: $total in all"
foreach class [lsort [dict keys $counts]] {
  puts [format "Hold cells: %-12s %5d" $class [dict get $counts $class]]
}
