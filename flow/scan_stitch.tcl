# SCAN STITCH
# Sixteen chains, stitched by clock gate and location after global placement. Chains 0 to 14
# take the clk flops and chain 15 the pclk flops. A synchronizer's first stage is always
# followed by its own second stage, so no chain ends on it and its output feeds only the next
# flop.
set block [ord::get_db_block]
set chain_count $::env(GME_SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

proc is_scan_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The single signal input of a buffer, inverter or clock gate, else NULL.
proc pass_input {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend inputs $iterm }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  if {[llength $inputs] == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
    return [lindex $inputs 0]
  }
  return NULL
}

# The port that clocks a flop, through buffers and clock gates.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set input [pass_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port found for [$flop getName]"
}

# The flop whose output reaches this flop's D through buffers and inverters, else NULL.
proc data_source {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_scan_flop $inst] || [string match DFF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [pass_input $inst]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return NULL
}

# CLOCK DOMAINS AND SYNCHRONIZERS
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  lappend flops $inst
  dict set domain $inst [clock_port $inst]
}
set first_stage [dict create]
foreach flop $flops {
  set source [data_source $flop]
  if {$source eq "NULL" || ![dict exists $domain $source]} continue
  if {[dict get $domain $source] ne [dict get $domain $flop]} {
    dict set first_stage $flop 1
  }
}
set second_stage [dict create]
foreach flop $flops {
  set source [data_source $flop]
  if {$source ne "NULL" && [dict exists $first_stage $source]} {
    dict set second_stage $flop $source
  }
}
dict for {flop unused} $first_stage {
  if {[lsearch -exact [dict values $second_stage] $flop] < 0} {
    error "synchronizer stage [$flop getName] has no second stage"
  }
}

# ORDER BY CLOCK BRANCH AND LOCATION
# A hop between flops under different clock gates joins two branches of the tree, and about half
# of such hops needed hold padding, against under one percent of the others. The clk flops are
# grouped by the gate that clocks them (the ungated ones form a group of their own), and the
# chains are cut from the groups laid end to end, so only a few hops cross between groups. Each
# group follows a Hilbert curve over its bounding box, which keeps every cut compact and
# consecutive flops mostly under one leaf buffer. Chains are numbered by mean y to follow the
# scan pins up the west edge. First stages are put back right before their second stages.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# The clock gate that clocks a flop, or the clock port for an ungated flop.
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [pass_input $inst]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock branch found for [$flop getName]"
}

proc hilbert_index {x y bits} {
  set n [expr {1 << $bits}]
  set index 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc curve_order {flops} {
  set bits 8
  set cells [expr {1 << $bits}]
  set points [lmap flop $flops {location $flop}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1}]
  set keyed {}
  foreach flop $flops point $points {
    lassign $point x y
    set cx [expr {($x - $x0) * $cells / $width}]
    set cy [expr {($y - $y0) * $cells / $height}]
    lappend keyed [list [hilbert_index $cx $cy $bits] $x $y $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]]
  return [lmap entry $keyed {lindex $entry 3}]
}

proc with_first_stages {chain second_stage} {
  set ordered {}
  foreach flop $chain {
    if {[dict exists $second_stage $flop]} {
      lappend ordered [dict get $second_stage $flop]
    }
    lappend ordered $flop
  }
  return $ordered
}

proc mean_location {flops axis} {
  set sum 0
  foreach flop $flops {
    incr sum [lindex [location $flop] $axis]
  }
  expr {double($sum) / [llength $flops]}
}

set groups [dict create]
set apb_flops {}
foreach flop $flops {
  if {[dict exists $first_stage $flop]} continue
  switch [dict get $domain $flop] {
    clk { dict lappend groups [clock_branch $flop] $flop }
    pclk { lappend apb_flops $flop }
    default { error "[$flop getName] is clocked from [dict get $domain $flop]" }
  }
}

# Groups west to east by their mean x
set keyed {}
dict for {branch members} $groups {
  lappend keyed [list [mean_location $members 0] $branch]
  puts [format "Scan group %s: %d flops" $branch [llength $members]]
}
set sequence {}
foreach entry [lsort -real -index 0 $keyed] {
  lappend sequence {*}[curve_order [dict get $groups [lindex $entry 1]]]
}

set total [llength $sequence]
set pieces {}
for {set piece 0} {$piece < $core_chains} {incr piece} {
  set from [expr {$piece * $total / $core_chains}]
  set to [expr {($piece + 1) * $total / $core_chains - 1}]
  set chain [lrange $sequence $from $to]
  lappend pieces [list [mean_location $chain 1] $chain]
}
set chains {}
foreach entry [lsort -real -index 0 $pieces] {
  lappend chains [with_first_stages [lindex $entry 1] $second_stage]
}
lappend chains [with_first_stages [curve_order $apb_flops] $second_stage]

# STITCH
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_out"]
    $iterm connect $net
  }
  return $net
}

# Remove what drove a scan output in the RTL (tie cells and their buffers) once nothing reads it.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {$input ne "NULL"} { remove_unread $input }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  # The chain ends in a buffer beside its last flop, so that the port's load and wire never sit
  # on a net that the function also reads.
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm Y] connect $net

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    # A tie net that other pins share keeps them, under a name that no longer reads as the port's.
    $old rename "scan_out_tie_$index"
    remove_unread $old
  }

  puts $report "chain $index domain [dict get $domain $last] length [llength $chain] last [$last getName]"
  puts [format "Scan chain %2d: %5d flops on %s" $index [llength $chain] [dict get $domain $last]]
  incr index
}
close $report
global_connect
