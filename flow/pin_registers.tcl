# PIN REGISTERS BESIDE THEIR PINS
# After global placement, each SRAM pin's register is moved beside the pin, just outside the
# halo and level with it, together with the one gate between them (the inverter after QN on an
# input, the enable mux before D on an output). Left where the placer put them, many of them sit
# tens of um along the strip, towards the logic that feeds them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [[$block getCoreArea] yMin]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# The register and the gate between it and the SRAM pin, or an empty list.
proc pin_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] ne "OUTPUT"} continue
      set gate [$other getInst]
      if {![regexp {^(INV|BUF)} [[$gate getMaster] getName]]} { return {} }
      set driver [[$gate findITerm A] getNet]
      foreach source [$driver getITerms] {
        if {[[$source getMTerm] getIoType] eq "OUTPUT" && [is_register [$source getInst]]} {
          return [list [$source getInst] $gate]
        }
      }
    }
    return {}
  }
  set loads [lmap other [$net getITerms] { if {[[$other getMTerm] getIoType] eq "INPUT"} { set other } else continue }]
  if {[llength $loads] != 1} { return {} }
  set gate [[lindex $loads 0] getInst]
  set output [output_iterm $gate]
  if {$output eq "NULL"} { return {} }
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [is_register [$load getInst]]} {
      return [list [$load getInst] $gate]
    }
  }
  return {}
}

set moved 0
set missing 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  set east [expr {[$sram getOrient] eq "MY"}]
  set taken [dict create]
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set pair [pin_register $iterm]
    if {![llength $pair]} {
      incr missing
      continue
    }
    lassign $pair register gate
    lassign [$iterm getAvgXY] found pin_x pin_y
    set row [expr {int(round(($pin_y - $core_y0) / double($row_height)))}]
    # The gate stands next to the pin and the register one place further out. A row already used
    # by another pin's pair sends this pair one column further out.
    set column 0
    while {[dict exists $taken "$row,$column"]} { incr column }
    dict set taken "$row,$column" 1
    set y [expr {$core_y0 + $row * $row_height}]
    set width [expr {[[$register getMaster] getWidth] + [[$gate getMaster] getWidth]}]
    set offset [expr {$halo + $column * $width}]
    if {$east} {
      $gate setLocation [expr {[$box xMax] + $offset}] $y
      $register setLocation [expr {[$box xMax] + $offset + [[$gate getMaster] getWidth]}] $y
    } else {
      $gate setLocation [expr {[$box xMin] - $offset - [[$gate getMaster] getWidth]}] $y
      $register setLocation [expr {[$box xMin] - $offset - $width}] $y
    }
    incr moved
  }
}
puts "Pin registers: $moved moved beside their SRAM pins, $missing pins without a register of their own"

# PORT BUFFERS BESIDE THEIR PINS
# The ring's registers stand in the north band, and the placer left most ring output buffers beside
# them, so the wire to a south pin hung on the port (up to 197 ps of transition at the pin at SS,
# record taps-1). Each output's port buffer is moved to the row or column at its pin, and the wire
# behind it is left to the repair after placement.
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![string match output* [$driver getName]]} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$driver getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set row [expr {int(round(($pin_y - $core_y0) / double($row_height)))}]
  set rows [expr {([$core yMax] - $core_y0) / $row_height}]
  set y [expr {$core_y0 + max(0, min($rows - 1, $row)) * $row_height}]
  if {[$pin xMax] <= [$die xMin] + 1 || [$pin xMin] <= [$core xMin]} {
    set x [$core xMin]
  }
  lassign [$driver getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) < 10 * $dbu} continue
  $driver setLocation $x $y
  incr buffers
}
puts "Pin registers: $buffers output port buffers moved beside their pins"
