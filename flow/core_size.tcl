# CORE SIZE
# The core is sized from the cell area at the specification's utilization (cells and macros over
# the core), with the flops counted at their scan size and an allowance for taps and repair.
# Rows and sites are whole, and the die adds a margin for the pins.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set allowance $::env(GME_CELL_ALLOWANCE)
set core_area [expr {($cell_area * (1.0 + $allowance) + $macro_area) / $::env(GME_UTILIZATION)}]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set width [expr {sqrt($core_area / $::env(GME_ASPECT))}]
set height [expr {$width * $::env(GME_ASPECT)}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
puts [format "Core size: %.3f x %.3f um from %.0f um2 of cells at scan size and %.0f um2 of macros" \
  $width $height $cell_area $macro_area]

# A released outline stays, so that a new layout drops in where the last one stood.
if {[info exists ::env(GME_CORE_SIZE)] && $::env(GME_CORE_SIZE) ne ""} {
  lassign $::env(GME_CORE_SIZE) width height
  if {abs($width / $site_width - round($width / $site_width)) > 1e-6 || abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    error "GME_CORE_SIZE $width x $height is not whole sites and rows"
  }
  puts [format "Core size: %.3f x %.3f um, the released outline" $width $height]
}

set margin $::env(GME_DIE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
