# SCAN ENABLE TIMING
# Both modes hold scan_en by case analysis, so sign-off times no path from it. This report lifts
# the case in the functional constraints and times scan_en against each clock, as an input with
# no external delay: the delay from the pin to the scan enable (SE) of every scan flop and to the
# test enable (SE) of every clock gate, and from the setup and hold checks there how long before a
# rising edge of the clock at its pin scan_en must have settled, and how long after that edge it
# must stay. Times are counted from the arrival at the pin, so the delay of the port driver in the
# constraints is left out and its slew kept. One corner a session, as for the clock check. Times
# are in ps, the libraries' unit.

set corner $::env(CHECK_CORNER)
set faults 0

# LIBRARIES
set prefix [dict get {SS WC TT TC FF BC} $corner]
foreach lib [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# DESIGN, PARASITICS AND CONSTRAINTS
read_db $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set port [get_ports scan_en]

proc report_fault {text} {
  global faults corner
  incr faults
  puts "Scan enable: $corner FAIL $text"
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# EXPECTED ENDPOINTS
# Every scan flop and clock gate that is not a spare. A spare's SE pin is tied until an ECO uses it
# (specification, section 15).
set expected [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|ICG)} $master]} continue
  if {[string match spare_* [$inst getName]]} continue
  # The database escapes the brackets of bus bits, and the timer's names do not.
  dict set expected "[string map {\\ {}} [$inst getName]]/SE" [expr {[string match ICG* $master] ? "gate" : "flop"}]
}

# ONE CLOCK AT A TIME
# A clock's endpoints are the SE pins whose checks it captures. Paths to the other clock's pins
# are left to that clock's turn.
set reached [dict create]
foreach clock {clk pclk} {
  set_input_delay 0 -clock $clock $port
  set period [get_property [get_clocks $clock] period]

  foreach side {max min} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count [dict create flop 0 gate 0]
    set worst ""
    set worst_delay ""
    foreach path_end $ends {
      set target [$path_end target_clk]
      if {$target eq "NULL" || [get_name $target] ne $clock} continue
      set pin [get_full_name [$path_end pin]]
      if {![dict exists $expected $pin]} {
        report_fault "$clock $side path ends at $pin, which is no scan or test enable"
        continue
      }
      dict set reached $pin 1
      dict incr count [dict get $expected $pin]
      # The path's first point is the pin, whose arrival is the delay of the port driver. Point
      # arrivals are in the libraries' unit, path end times in seconds.
      set at_pin [get_property [lindex [get_property $path_end points] 0] arrival]
      set delay [expr {[ps [$path_end data_arrival_time]] - $at_pin}]
      # Setup: the change must reach the pin this long before the rising edge at the clock pin.
      # Hold: it must come no sooner than this after the edge (negative: it may come before it).
      if {$side eq "max"} {
        set bound [expr {$period - [ps [$path_end slack]] - $at_pin}]
      } else {
        set bound [expr {$at_pin - [ps [$path_end slack]]}]
      }
      if {$worst eq "" || $bound > $worst} {
        set worst $bound
        set worst_pin $pin
      }
      if {$worst_delay eq "" || ($side eq "max" ? $delay > $worst_delay : $delay < $worst_delay)} {
        set worst_delay $delay
        set worst_delay_pin $pin
      }
    }
    if {$worst eq ""} {
      report_fault "$clock $side: no path from scan_en to a scan or test enable"
      continue
    }
    set counted "[dict get $count flop] scan flops and [dict get $count gate] clock gates"
    if {$side eq "max"} {
      puts [format "Scan enable: %s %s longest delay from the pin %.1f ps (%s), over %s" \
        $corner $clock $worst_delay $worst_delay_pin $counted]
      puts [format "Scan enable: %s %s settled before the rising edge at the clock pin %.1f ps (%s)" \
        $corner $clock $worst $worst_pin]
    } else {
      puts [format "Scan enable: %s %s shortest delay from the pin %.1f ps (%s), over %s" \
        $corner $clock $worst_delay $worst_delay_pin $counted]
      puts [format "Scan enable: %s %s held after the rising edge at the clock pin %.1f ps (%s)" \
        $corner $clock $worst $worst_pin]
    }
  }
  unset_input_delay -clock $clock $port
}

foreach pin [dict keys $expected] {
  if {![dict exists $reached $pin]} {
    report_fault "$pin is reached by no path from scan_en"
  }
}

puts "Scan enable: $corner [dict size $expected] enable pins, $faults faults"
if {$faults} {
  exit 1
}
exit 0
