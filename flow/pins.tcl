source [file join [file dirname [info script]] bands.tcl]

# PIN PLACEMENT
# West edge: APB, pclk, the resets and the pclk scan chain in the north band, the tile stream
# across P0 and P1 on M6 with clk at mid-height, and the clk scan chains on M4 spread from south
# to north in chain order, each pair level with the stripe of flops that its chain serves. The
# ring pins sit over the pixel channel, north and south at the same x, and the east edge stays
# empty.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Spread the ports evenly from top to bottom on the west edge.
proc place_west {names layer top bottom} {
  set step [expr {($top - $bottom) / [llength $names]}]
  set y [expr {$top - $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

set bands [floorplan_bands]
lassign [dict get $bands core] core_x0 core_y0 core_x1 core_y1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set middle [expr {$die_top / 2.0}]

# North band
set north [port_names {pclk presetn rst_n scan_in[15] scan_out[15] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pstrb[*] apb_pwdata[*] apb_pready apb_pslverr apb_prdata[*]}]
place_west $north M4 [expr {$core_y1 - 1.0}] [dict get $bands p_top]

# Tile stream, split around the clock pin
place_pin -pin_name clk -layer M6 -location [list 0 $middle] -force_to_die_boundary
set stream [port_names {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser[*] s_axis_tdata[*]}]
set half [expr {[llength $stream] / 2}]
place_west [lrange $stream 0 [expr {$half - 1}]] M6 [expr {[dict get $bands p_top] - 1.0}] [expr {$middle + 1.0}]
place_west [lrange $stream $half end] M6 [expr {$middle - 1.0}] [expr {[dict get $bands p_low] + 1.0}]

# Scan
place_pin -pin_name scan_en -layer M4 -location [list 0 [expr {$core_y0 + 1.0}]] -force_to_die_boundary
set chains [expr {$::env(GME_SCAN_CHAINS) - 1}]
set pitch [expr {([dict get $bands p_top] - $core_y0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set y [expr {$core_y0 + ($chain + 0.5) * $pitch}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M4 -location [list 0 [expr {$y - 0.5}]] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list 0 [expr {$y + 0.5}]] -force_to_die_boundary
}

# Ring over the pixel channel, input and output bit k at the same x
set ring_in [port_names {ring_in_valid ring_in_data[*]}]
set ring_out [port_names {ring_out_valid ring_out_data[*]}]
lassign [dict get $bands pixel_channel] channel_x0 channel_x1
set track 0.048
set offset 0.012
set tracks [expr {int(floor(($channel_x1 - $channel_x0 - 2.0) / [llength $ring_in] / $track))}]
set step [expr {$tracks * $track}]
set x [expr {$offset + ceil(($channel_x0 + 1.0 - $offset) / $track) * $track}]
foreach in_name $ring_in out_name $ring_out {
  place_pin -pin_name $in_name -layer M5 -location [list $x $die_top] -force_to_die_boundary
  place_pin -pin_name $out_name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}
