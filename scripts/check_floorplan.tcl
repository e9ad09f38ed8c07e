# DESIGN
# CHECK_DESIGN names a placed database, or a DEF that is read with the flow's LEFs.
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  upvar #0 dbu dbu
  expr {$value / $dbu}
}

# OUTLINE TARGETS
# Utilization at sizing, the range accepted once placed, and the channel widths of the standard
# outline and of the compact one (specification, sections 12 and 17)
set outline [expr {[info exists ::env(GME_OUTLINE)] ? $::env(GME_OUTLINE) : "standard"}]
set targets {
  standard {sizing 0.56 low 55.0 high 57.0 channel_min 15.0 channel_max 35.0}
  compact {sizing 0.65 low 64.0 high 67.0 channel_min 12.0 channel_max 30.0}
}
if {![dict exists $targets $outline]} {
  error "check-floorplan: no targets for the $outline outline"
}
set target [dict get $targets $outline]
puts "Outline: $outline"

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# FLOW SETTINGS
check [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check [expr {abs($::env(GME_UTILIZATION) - [dict get $target sizing]) < 1e-6}] "flow utilization target $::env(GME_UTILIZATION)"
check [expr {$::env(GME_SCAN_CHAINS) == 16}] "flow scan chain count $::env(GME_SCAN_CHAINS)"

# UTILIZATION AND OUTLINE
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
check [expr {$utilization >= [dict get $target low] && $utilization <= [dict get $target high]}] \
  [format "utilization %.2f%% (%.0f%% to %.0f%%)" $utilization [dict get $target low] [dict get $target high]]
set aspect [expr {$core_height / $core_width}]
check [expr {abs($aspect - 1.2) <= 0.05}] [format "core %.1f x %.1f um, height over width %.3f" $core_width $core_height $aspect]

# MACROS
# Expected x order, orientation and neighbour of each strip, found by master and instance path.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  check [expr {[llength $found] == 1}] "one $master at $pattern"
  return [lindex $found 0]
}

set strips {
  p0 fakeram_256x128 {u_pixel*u_p0*u_ram} MY
  p1 fakeram_256x128 {u_pixel*u_p1*u_ram} MY
  p2 fakeram_256x128 {u_pixel*u_p2*u_ram} R0
  p3 fakeram_256x128 {u_pixel*u_p3*u_ram} R0
  s0 fakeram7_2048x39 {u_spectrum*u_s0*u_ram} MY
  s1 fakeram7_2048x39 {u_spectrum*u_s1*u_ram} R0
  s2 fakeram7_2048x39 {u_spectrum*u_s2*u_ram} MY
  s3 fakeram7_2048x39 {u_spectrum*u_s3*u_ram} R0
}
set box [dict create]
foreach {key master pattern orientation} $strips {
  set inst [find_macro $master $pattern]
  if {$inst eq ""} continue
  set orient [$inst getOrient]
  check [expr {$orient eq $orientation}] "$key [$inst getName] orientation $orient, expected $orientation"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$key is fixed"
  set b [$inst getBBox]
  dict set box $key [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

if {[dict size $box] == 8} {
  lassign [dict get $box p0] p0x0 p0y0 p0x1 p0y1
  lassign [dict get $box p1] p1x0 p1y0 p1x1 p1y1
  lassign [dict get $box p2] p2x0 p2y0 p2x1 p2y1
  lassign [dict get $box p3] p3x0 p3y0 p3x1 p3y1
  set core_x0 [um [$core xMin]]
  set core_x1 [um [$core xMax]]
  set core_middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
  check [expr {$p0x0 == $p1x0 && $p0y0 >= $p1y1}] "P0 above P1 in one column"
  check [expr {$p2x0 == $p3x0 && $p2y0 >= $p3y1}] "P2 above P3 in one column"
  check [expr {$p0x0 - $core_x0 >= 2.0 && $p0x0 - $core_x0 <= 10.0}] \
    [format "P0 and P1 %.2f um from the west core edge" [expr {$p0x0 - $core_x0}]]
  set order {p1 p3 s0 s1 s2 s3}
  set west_to_east 1
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    if {[lindex [dict get $box $a] 2] > [lindex [dict get $box $b] 0] + 1e-6} { set west_to_east 0 }
  }
  check $west_to_east "x bands west to east: P0/P1, P2/P3, S0, S1, S2, S3"
  foreach {a b} {p3 s0 s1 s2} {
    set gap [expr {[lindex [dict get $box $b] 0] - [lindex [dict get $box $a] 2]}]
    check [expr {$gap >= 0 && $gap < 0.1}] [format "%s and %s back to back (gap %.3f um)" $a $b $gap]
  }
  set east_gap [expr {$core_x1 - [lindex [dict get $box s3] 2]}]
  check [expr {$east_gap >= 0 && $east_gap < 0.1}] [format "S3 at the east core edge (gap %.3f um)" $east_gap]
  foreach {name a b} {pixel p1 p3 fft s0 s1 cross s2 s3} {
    set width [expr {[lindex [dict get $box $b] 0] - [lindex [dict get $box $a] 2]}]
    check [expr {$width >= [dict get $target channel_min] && $width <= [dict get $target channel_max]}] \
      [format "%s channel %.2f um wide" $name $width]
  }
  set pixel_middle [expr {($p1y0 + $p0y1) / 2.0}]
  check [expr {abs($pixel_middle - $core_middle) <= 2.5}] [format "pixel strips centred in y (off by %.2f um)" [expr {$pixel_middle - $core_middle}]]
  foreach key {s0 s1 s2 s3} {
    lassign [dict get $box $key] x0 y0 x1 y1
    set off [expr {($y0 + $y1) / 2.0 - $core_middle}]
    check [expr {abs($off) <= 2.5}] [format "%s centred in y (off by %.2f um)" $key $off]
  }
}

# Keep-outs: no cell closer than the halo to a macro
set halo 2.0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set b [$inst getBBox]
  lassign [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] x0 y0 x1 y1
  dict for {key macro} $box {
    lassign $macro mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo + 1e-6 && $x0 < $mx1 + $halo - 1e-6 && $y1 > $my0 - $halo + 1e-6 && $y0 < $my1 + $halo - 1e-6} {
      incr intruders
      if {$intruders <= 5} { puts "      [$inst getName] lies within $halo um of $key" }
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells inside the $halo um macro keep-outs"

# PINS
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_side {box} {
  upvar #0 die die
  lassign $box x0 y0 x1 y1
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  return inside
}

set sides [dict create]
set high_signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shape [pin_box $bterm]
  if {$shape eq ""} {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    check 0 "$name has a placed pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set sides $name [pin_side $shape]
  set layer [lindex $shape 4]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} { incr high_signal_pins }
}
check [expr {$high_signal_pins == 0}] "$high_signal_pins signal pins outside M2 to M7"

set wrong_side {}
dict for {name side} $sides {
  if {[string match ring_in_* $name]} {
    set expected north
  } elseif {[string match ring_out_* $name]} {
    set expected south
  } else {
    set expected west
  }
  if {$side ne $expected} { lappend wrong_side "$name ($side)" }
}
check [expr {[llength $wrong_side] == 0}] "ring_in north, ring_out south, all others west [lrange $wrong_side 0 4]"
check [expr {[llength [lsearch -all [dict values $sides] east]] == 0}] "east edge empty"

set clk_box [pin_box [$block findBTerm clk]]
set clk_y [um [expr {([lindex $clk_box 1] + [lindex $clk_box 3]) / 2}]]
set die_middle [um [expr {([$die yMin] + [$die yMax]) / 2}]]
check [expr {abs($clk_y - $die_middle) <= 1.0}] [format "clk at y %.2f, mid-height %.2f" $clk_y $die_middle]

set unmatched 0
set outside_channel 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^ring_in_(.*)$} $name -> bit]} continue
  set out [$block findBTerm "ring_out_$bit"]
  if {$out eq "NULL"} { incr unmatched; continue }
  set in_box [pin_box $bterm]
  set out_box [pin_box $out]
  if {[lindex $in_box 0] != [lindex $out_box 0] || [lindex $in_box 2] != [lindex $out_box 2]} { incr unmatched }
  if {[dict size $box] == 8} {
    set x [um [lindex $in_box 0]]
    if {$x < [lindex [dict get $box p1] 2] || $x > [lindex [dict get $box p3] 0]} { incr outside_channel }
  }
}
check [expr {$unmatched == 0}] "ring_in and ring_out pins at identical x offsets ($unmatched differ)"
check [expr {$outside_channel == 0}] "ring pins over the pixel channel ($outside_channel outside)"

# POWER
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
      }
    }
  }
  check [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "$net_name straps on M8 and M9"
  set pin_layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { dict set pin_layers [[$shape getTechLayer] getName] 1 }
      }
    }
  }
  check [expr {[dict size $pin_layers] > 0 && [llength [lsearch -all -inline -not -regexp [dict keys $pin_layers] {^M[89]$}]] == 0}] \
    "$net_name block pins on [lsort [dict keys $pin_layers]]"
}

# SCAN CHAINS
proc is_scan_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# The single input of a buffer, inverter or clock gate, else NULL.
proc pass_input {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} { return [$inst findITerm CLK] }
  if {![regexp {^(BUF|INV|HB|CKINV)} $name]} { return NULL }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { return $iterm }
  }
  return NULL
}

proc pass_output {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set input [pass_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}

proc data_source {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_flop $inst]} { return $inst }
    set input [pass_input $inst]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return NULL
}

# Follows a net through buffers and inverters to the SI pins and the scan output it reaches.
proc chain_loads {net scan_out} {
  set frontier [list $net]
  set flops {}
  set ends 0
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $scan_out} { incr ends }
    }
    foreach iterm [$current getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [$mterm getName] eq "SI"} {
        lappend flops $inst
      } elseif {[pass_input $inst] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        set output [pass_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
      }
    }
  }
  return [list $flops $ends]
}

# A spare flop stays off the chains, with its clock tied low, until an ECO uses it (specification,
# section 15). One that an ECO has clocked counts like any other.
set domain [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_port $inst]
  if {[string match spare_* [$inst getName]] && $clock eq "unknown"} {
    incr spare_flops
    continue
  }
  dict set domain $inst $clock
}
set first_stages [dict create]
dict for {flop clock} $domain {
  set source [data_source $flop]
  if {$source ne "NULL" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
    dict set first_stages $flop 1
  }
}

set chained 0
set chain_faults 0
for {set index 0} {$index < 16} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out "scan_out\[$index\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check 0 "chain $index has a connected scan_in"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set clocks {}
  set ok 1
  while 1 {
    lassign [chain_loads $net $scan_out] loads ends
    if {$ends && ![llength $loads]} break
    if {[llength $loads] != 1 || $ends} {
      set ok 0
      puts "      chain $index branches or stops after [llength $flops] flops"
      break
    }
    set flop [lindex $loads 0]
    if {[llength $flops] > [dict size $domain]} { set ok 0; break }
    lappend flops $flop
    dict set clocks [dict get $domain $flop] 1
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { set ok 0; break }
  }
  set last [lindex $flops end]
  set ends_on_first [expr {$last ne "" && [dict exists $first_stages $last]}]
  set ok [expr {$ok && [llength $flops] > 0 && [dict size $clocks] == 1 && !$ends_on_first}]
  if {!$ok} { incr chain_faults }
  incr chained [llength $flops]
  puts [format "      chain %2d: %5d flops, clocks %s, last %s" $index [llength $flops] [dict keys $clocks] \
    [expr {$last eq "" ? "-" : [$last getName]}]]
}
check [expr {$chain_faults == 0}] "16 scan chains from scan_in to scan_out, each in one clock domain, none ending on a synchronizer's first stage"
check [expr {$chained == [dict size $domain]}] "every scan flop on a chain ($chained of [dict size $domain], $spare_flops spare flops apart)"
check [expr {[dict size $first_stages] > 0}] "[dict size $first_stages] synchronizer first stages found"

# RESULT
if {$failures} {
  error "check-floorplan: $failures checks failed"
}
puts "check-floorplan: all checks passed"
