# SLVT SHARE
# At most 32% of the cells may be SLVT. Fill, decap and tap cells carry no logic and stay out of
# both counts, and the SRAM macros have no Vt.
set limit 32.0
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

set counts [dict create R 0 L 0 SL 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    error "cell [$inst getName] of $name has no Vt suffix"
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts [format "Vt check: %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "Vt check: $total logic cells, $physical fill, decap and tap cells left out"

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "Vt check: FAIL, SLVT share %.1f%% is over %.0f%%" $share $limit]
  exit 1
}
puts [format "Vt check: PASS, SLVT share %.1f%% within %.0f%%" $share $limit]
