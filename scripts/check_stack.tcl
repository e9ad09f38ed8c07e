# TWO-HIGH STACK
# Two copies of the block, timed from the model of one corner, across the ring joint where the
# northern copy's ring output meets the southern copy's ring input.
set corner $::env(CHECK_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(STACK_WORK)
set skew $::env(STACK_SKEW)
set label "Stack check: $corner"

read_liberty $views/gme_top_$corner.lib
set cell [lindex [get_lib_cells */gme_top] 0]
set pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
set width [llength [lsearch -all -regexp $pins {^ring_out_data\[[0-9]+\]$}]]

# NETLIST
set netlist [file join $work gme_stack.v]
set out [open $netlist w]
puts $out "// Written by scripts/check_stack.tcl."
puts $out "module gme_stack (clk);"
puts $out "  input clk;"
puts $out "  wire ring_valid;"
puts $out "  wire \[[expr {$width - 1}]:0\] ring_data;"
puts $out "  gme_top u_north (.clk(clk), .ring_out_valid(ring_valid), .ring_out_data(ring_data));"
puts $out "  gme_top u_south (.clk(clk), .ring_in_valid(ring_valid), .ring_in_data(ring_data));"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design gme_stack

# CLOCK
# The clock is propagated over a net without wires, so it reaches both clk pins together and
# each model adds the insertion delay that it carries. With an ideal clock the timer would take
# that delay off the models' arcs again.
create_clock -name clk -period 833 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
# The models carry the block's derates in their port checks but not in their clock-to-output
# arcs, which take the chip's like any cell.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SKEW
if {$skew > 0} {
  set_assigned_delay -net -from [get_ports clk] -to [get_pins u_south/clk] $skew
} elseif {$skew < 0} {
  set_assigned_delay -net -from [get_ports clk] -to [get_pins u_north/clk] [expr {-$skew}]
}
puts [format "%s clock of the southern copy %+.1f ps against the northern one, before derates" $label $skew]

# JOINT
set joint [get_pins [list u_south/ring_in_valid u_south/ring_in_data\[*\]]]
set faults 0
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -to $joint -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    puts "$label FAIL $check: no path reaches the southern ring input"
    incr faults
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  report_checks -to $joint -path_delay $side -format full_clock_expanded -digits 1
  if {![string match u_north/* $start]} {
    puts "$label FAIL $check: the worst path starts at $start, not in the northern copy"
    incr faults
  } elseif {$slack < 0} {
    puts [format "%s FAIL %s slack %.1f ps from %s to %s" $label $check $slack $start $end]
    incr faults
  } else {
    puts [format "%s pass %s slack %+.1f ps from %s to %s" $label $check $slack $start $end]
  }
}

if {$faults} {
  puts "$label FAIL"
  exit 1
}
puts "$label PASS"
