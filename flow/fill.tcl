# FULL ROWS
# The deck wants every row filled and every tap kept, so a site left empty in any row is a fault.
set block [ord::get_db_block]
set row_width [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [$box dx]
}
set cell_width [dict create]
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} { incr taps }
  set box [$inst getBBox]
  dict incr cell_width [$box yMin] [$box dx]
}
set open_rows 0
dict for {y width} $row_width {
  if {![dict exists $cell_width $y] || [dict get $cell_width $y] < $width} {
    incr open_rows
  }
}
puts "Fill: $taps taps, $open_rows of [dict size $row_width] rows not full"
if {$open_rows} {
  error "$open_rows rows have empty sites after fill"
}
