# SPARE CELL GROUPS
# Each group of flow/spare_groups.csv stands at the median location of the registers that it
# names (all of them, or one part of them split along x or y), with the mix of
# flow/spare_mix.csv. The groups are added after the scan stitch, so that no spare flop joins a
# chain, and before legalization, which finds them sites near that point.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flow_dir [file dirname [info script]]

proc read_table {path} {
  set handle [open $path]
  set rows {}
  gets $handle header
  set keys [split $header ,]
  while {[gets $handle line] >= 0} {
    if {$line eq ""} continue
    set row [dict create]
    foreach key $keys value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  return $rows
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# A unit whose registers lie on both sides of a macro can have its median on the macro. Such an
# anchor moves to the nearest point where the group's rows clear the macro and its halo, so that
# legalization keeps the group together beside the macro.
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(GME_SPARE_HALO) * $dbu)}]
  set reach_x [expr {$halo + round($::env(GME_SPARE_ROW_WIDTH) * $dbu / 2)}]
  set reach_y [expr {$halo + round(1.0 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }

  # Points projected onto the sides of every box that holds them, until some are clear of all
  set points [list [list $x $y]]
  for {set round 0} {$round < 4} {incr round} {
    set clear {}
    set next {}
    foreach point $points {
      lassign $point px py
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px <= $x0 || $px >= $x1 || $py <= $y0 || $py >= $y1} continue
        set inside 1
        lappend next [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]
      }
      if {!$inside} { lappend clear [list [expr {abs($px - $x) + abs($py - $y)}] $px $py] }
    }
    if {[llength $clear]} {
      return [lrange [lindex [lsort -integer -index 0 $clear] 0] 1 2]
    }
    set points $next
  }
  error "spares: no point near ($x, $y) clears the macros"
}

set groups [read_table [file join $flow_dir spare_groups.csv]]
set mix [read_table [file join $flow_dir spare_mix.csv]]
set tie_master [$db findMaster $::env(GME_SPARE_TIE)]
set tie_fanout $::env(GME_SPARE_TIE_FANOUT)
set row_width [expr {round($::env(GME_SPARE_ROW_WIDTH) * $dbu)}]

# REGISTER LOCATIONS
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [$inst getName] [centre $inst]
  }
}

foreach group $groups {
  set name [dict get $group group]
  set points {}
  dict for {register point} $registers {
    if {[string match [dict get $group registers] $register]} {
      lappend points $point
    }
  }
  if {![llength $points]} {
    error "spare group $name: no register matches [dict get $group registers]"
  }

  # The part of the registers along the axis
  set axis [dict get $group axis]
  if {$axis ne "-"} {
    set index [expr {$axis eq "x" ? 0 : 1}]
    set points [lsort -integer -index $index $points]
    set parts [dict get $group parts]
    set part [dict get $group part]
    set first [expr {[llength $points] * ($part - 1) / $parts}]
    set last [expr {[llength $points] * $part / $parts - 1}]
    set points [lrange $points $first $last]
  }
  set anchor_x [median [lmap point $points {lindex $point 0}]]
  set anchor_y [median [lmap point $points {lindex $point 1}]]
  lassign [clear_of_macros $anchor_x $anchor_y] anchor_x anchor_y

  # CELLS
  # Rows of GME_SPARE_ROW_WIDTH centred on the anchor, filled in the order of the mix.
  set cells {}
  foreach entry $mix {
    set master [$db findMaster [dict get $entry master]]
    if {$master eq "NULL"} {
      error "spare group $name: no master [dict get $entry master]"
    }
    regexp {^([A-Z0-9]+?)x} [$master getName] whole kind
    for {set count 0} {$count < [dict get $entry count]} {incr count} {
      lappend cells [odb::dbInst_create $block $master "spare_${name}_[string tolower $kind]_$count"]
    }
  }
  set x0 [expr {$anchor_x - $row_width / 2}]
  set x $x0
  set y $anchor_y
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }

  # TIES
  # Every input is tied low, each tie cell taking up to GME_SPARE_TIE_FANOUT inputs of
  # neighbouring cells. The flops' clock, scan enable and scan input are inputs like any other,
  # though the kit marks the clock pin as a clock.
  set inputs {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie_index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie_$tie_index"]
    set net [odb::dbNet_create $block "spare_${name}_tie_${tie_index}_net"]
    [$tie findITerm L] connect $net
    set loads [lrange $inputs $first [expr {$first + $tie_fanout - 1}]]
    foreach iterm $loads {
      $iterm connect $net
    }
    lassign [centre [[lindex $loads 0] getInst]] tie_x tie_y
    $tie setLocation $tie_x [expr {$tie_y - $row_height / 2}]
    $tie setPlacementStatus PLACED
    lappend ties $tie
  }

  puts [format "Spares: group %s, %d cells and %d ties at (%.1f, %.1f) um, from the median of %d registers" \
    $name [llength $cells] [llength $ties] [expr {$anchor_x / double($dbu)}] \
    [expr {$anchor_y / double($dbu)}] [llength $points]]
}
global_connect

# Repair and the tree must leave the spares as they are. A spare flop is held once the tree is
# built, since the tree builder stops on a held flop.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![is_register $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
