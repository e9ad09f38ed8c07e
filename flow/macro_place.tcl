source [file join [file dirname [info script]] bands.tcl]

# MACRO PLACEMENT
# fakeram pins sit on the west edge of the macro, so MY turns them east. Each strip faces its
# channel. x is snapped to the site grid. y is snapped to 2.16 um, where rows (0.27) and M4
# tracks (0.048) meet, so every pin lies on a track. A macro that abuts another is placed one site
# past its neighbour's snapped edge. Snapping alone leaves 20 to 28 nm, under the M4 end-of-line
# spacing between the two macros' edge shapes, and the router marks it.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master at $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc grid_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc grid_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc place_strip {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

set bands [floorplan_bands]
set site_width 0.054
set pin_grid 2.16

set p0 [find_macro fakeram_256x128 {u_pixel*u_p0*u_ram}]
set p1 [find_macro fakeram_256x128 {u_pixel*u_p1*u_ram}]
set p2 [find_macro fakeram_256x128 {u_pixel*u_p2*u_ram}]
set p3 [find_macro fakeram_256x128 {u_pixel*u_p3*u_ram}]
set s0 [find_macro fakeram7_2048x39 {u_spectrum*u_s0*u_ram}]
set s1 [find_macro fakeram7_2048x39 {u_spectrum*u_s1*u_ram}]
set s2 [find_macro fakeram7_2048x39 {u_spectrum*u_s2*u_ram}]
set s3 [find_macro fakeram7_2048x39 {u_spectrum*u_s3*u_ram}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pixel_width [expr {double([[$p0 getMaster] getWidth]) / $dbu}]
set pixel_height [expr {double([[$p0 getMaster] getHeight]) / $dbu}]
set spectrum_width [expr {double([[$s0 getMaster] getWidth]) / $dbu}]

# Pixel slots
set p_low [grid_up [dict get $bands p_low] $pin_grid]
set p_high [grid_up [expr {$p_low + $pixel_height}] $pin_grid]
set x [grid_up [dict get $bands p01] $site_width]
place_strip $p0 $x $p_high MY
place_strip $p1 $x $p_low MY
set x [grid_up [dict get $bands p23] $site_width]
place_strip $p2 $x $p_high R0
place_strip $p3 $x $p_low R0

# Spectrum banks
set s_low [grid_up [dict get $bands s_low] $pin_grid]
set x [expr {[grid_up [expr {$x + $pixel_width}] $site_width] + $site_width}]
place_strip $s0 $x $s_low MY
set x [grid_up [dict get $bands s1] $site_width]
place_strip $s1 $x $s_low R0
set x [expr {[grid_up [expr {$x + $spectrum_width}] $site_width] + $site_width}]
place_strip $s2 $x $s_low MY
set x [grid_down [expr {[lindex [dict get $bands core] 2] - $spectrum_width}] $site_width]
place_strip $s3 $x $s_low R0

foreach inst [list $p0 $p1 $p2 $p3 $s0 $s1 $s2 $s3] {
  $inst setPlacementStatus FIRM
}
