# FLOORPLAN BANDS
# The x bands of the floorplan, west to east, from the core box and the macro sizes. The macro
# placement and the pin placement both read them, so the ring pins stay over the pixel channel.
proc floorplan_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]

  set db [ord::get_db]
  set pixel [$db findMaster fakeram_256x128]
  set spectrum [$db findMaster fakeram7_2048x39]
  set pixel_width [expr {double([$pixel getWidth]) / $dbu}]
  set pixel_height [expr {double([$pixel getHeight]) / $dbu}]
  set spectrum_width [expr {double([$spectrum getWidth]) / $dbu}]
  set spectrum_height [expr {double([$spectrum getHeight]) / $dbu}]

  # Room for the west port buffers, then the channels. The cross-power channel holds only the
  # pin registers and steering of S2 and S3, so it gets a fifth of the free width and the pixel
  # and FFT channels two fifths each.
  set west_margin 5.4
  set free [expr {$x1 - $x0 - $west_margin - 2 * $pixel_width - 4 * $spectrum_width}]
  set wide [expr {0.4 * $free}]
  set narrow [expr {0.2 * $free}]

  set bands [dict create core [list $x0 $y0 $x1 $y1]]
  set x [expr {$x0 + $west_margin}]
  dict set bands p01 $x
  set x [expr {$x + $pixel_width}]
  dict set bands pixel_channel [list $x [expr {$x + $wide}]]
  set x [expr {$x + $wide}]
  dict set bands p23 $x
  set x [expr {$x + $pixel_width}]
  dict set bands s0 $x
  set x [expr {$x + $spectrum_width}]
  dict set bands fft_channel [list $x [expr {$x + $wide}]]
  set x [expr {$x + $wide}]
  dict set bands s1 $x
  dict set bands s2 [expr {$x + $spectrum_width}]
  set x [expr {$x + 2 * $spectrum_width}]
  dict set bands cross_channel [list $x [expr {$x + $narrow}]]
  dict set bands s3 [expr {$x1 - $spectrum_width}]

  # Strips centred in y, P0 above P1.
  set pixel_bottom [expr {$y0 + ($y1 - $y0 - 2 * $pixel_height) / 2.0}]
  dict set bands p_low $pixel_bottom
  dict set bands p_high [expr {$pixel_bottom + $pixel_height}]
  dict set bands p_top [expr {$pixel_bottom + 2 * $pixel_height}]
  set spectrum_bottom [expr {$y0 + ($y1 - $y0 - $spectrum_height) / 2.0}]
  dict set bands s_low $spectrum_bottom
  dict set bands s_top [expr {$spectrum_bottom + $spectrum_height}]
  return $bands
}
