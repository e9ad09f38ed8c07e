# SCAN STITCH
# Sixteen chains, stitched by location after global placement. Chains 0 to 14 take the clk
# flops and chain 15 the pclk flops. A synchronizer's first stage is always followed by its own
# second stage, so no chain ends on it and its output feeds only the next flop.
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

# ORDER BY LOCATION
# The clk flops are cut by y into stripes of equal count, one a chain from south to north, to
# match the scan pins that are spread up the west edge in the same order. Each chain runs east
# through the lower half of its stripe and back west through the upper half, so both of its
# ends lie near its pins. First stages are put back right before their second stages.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc loop_order {flops first_stage second_stage} {
  set keyed {}
  foreach flop $flops {
    if {[dict exists $first_stage $flop]} continue
    lappend keyed [list {*}[location $flop] $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set outward [lsort -integer -index 0 [lrange $keyed 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 0 [lrange $keyed $half end]]
  set ordered {}
  foreach entry [concat $outward $inward] {
    set flop [lindex $entry 2]
    foreach {second first} $second_stage {
      if {$second eq $flop} { lappend ordered $first }
    }
    lappend ordered $flop
  }
  return $ordered
}

proc stripes {flops count first_stage} {
  set keyed {}
  foreach flop $flops {
    if {[dict exists $first_stage $flop]} continue
    lappend keyed [list [lindex [location $flop] 1] $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set result {}
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set from [expr {$stripe * $total / $count}]
    set to [expr {($stripe + 1) * $total / $count - 1}]
    lappend result [lmap entry [lrange $keyed $from $to] {lindex $entry 1}]
  }
  return $result
}

set core_flops {}
set apb_flops {}
foreach flop $flops {
  switch [dict get $domain $flop] {
    clk { lappend core_flops $flop }
    pclk { lappend apb_flops $flop }
    default { error "[$flop getName] is clocked from [dict get $domain $flop]" }
  }
}
set chains {}
foreach stripe [stripes $core_flops $core_chains $first_stage] {
  lappend chains [loop_order $stripe $first_stage $second_stage]
}
lappend chains [loop_order $apb_flops $first_stage $second_stage]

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
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    # A tie net that other pins share keeps them, under a name that no longer reads as the port's.
    $old rename "scan_out_tie_$index"
    remove_unread $old
  }

  set last [lindex $chain end]
  puts $report "chain $index domain [dict get $domain $last] length [llength $chain] last [$last getName]"
  puts [format "Scan chain %2d: %5d flops on %s" $index [llength $chain] [dict get $domain $last]]
  incr index
}
close $report
