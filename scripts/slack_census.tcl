# SETUP SLACK CENSUS
# Setup at SS on a placed database with placement parasitics and ideal clocks, under the SDC named
# by CHECK_SDC. Every endpoint below CENSUS_SLACK (ps) is listed by unit, by register group and
# by cause, with a histogram of the endpoint slacks.
set design $::env(CHECK_DESIGN)
set threshold [expr {[info exists ::env(CENSUS_SLACK)] ? $::env(CENSUS_SLACK) : 0.0}]
set bin_width 10.0

# LIBRARIES
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# DESIGN AND CONSTRAINTS
read_db $design
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CAUSE OF A PATH
# An SRAM start, a clock gate end and the stores' steering are told by their pins. Arithmetic is
# told by the RTL stage that the endpoint register closes: a partial product or product stage is
# a multiplier's depth, a sum or compare stage a carry chain, and a leading-one search or table
# look-up a normalize stage. The rest is control.
set multiplier_stages {
  {^u_cross\.(ac|bd|bc|ad)_(high|low)} {^u_cross\.square_} {^u_cross\.part_}
  {_twiddle\.k[123]_} {^u_window\.(part_[0-9]|sample_part_)} {^u_logpolar\.product}
  {^u_logpolar\.g_map\[[0-9]\]\.(square_|product_)}
}
set adder_stages {
  {^u_cross\.(qr_|qi_|product|magnitude|result)} {_twiddle\.(re|im)_} {_bf2i*\.(out|feedback)}
  {^u_window\.(part_high|weight|sample)} {^u_logpolar\.g_map\[[0-9]\]\.energy}
  {^u_verifier\..*(sad|magnitude|best_|entry)} {^u_peak\.}
}

set normalize_stages {
  {^u_cross\.(held_|coarse_|fine_|scale)} {^u_logpolar\.g_map\[[0-9]\]\.(group_any|full|window|level)}
  {^u_logpolar\.rho_held}
}

proc cause_of {path_end} {
  set path [$path_end path]
  set start_pin [lindex [$path pins] 0]
  set start_cell [get_property [$start_pin instance] ref_name]
  set end_inst [[$path_end pin] instance]
  set end_cell [get_property $end_inst ref_name]
  set end_name [get_full_name $end_inst]
  set start_name [get_full_name [$start_pin instance]]
  if {[string match fakeram* $start_cell]} { return "SRAM read" }
  if {[string match ICG* $end_cell]} { return "clock gate enable" }
  foreach pattern $::multiplier_stages {
    if {[regexp $pattern $end_name]} { return "multiplier depth" }
  }
  foreach pattern $::normalize_stages {
    if {[regexp $pattern $end_name]} { return "normalize" }
  }
  foreach pattern $::adder_stages {
    if {[regexp $pattern $end_name]} { return "adder carry" }
  }
  if {[regexp {^u_(spectrum|pixel)\.} $end_name] || [regexp {^u_(spectrum|pixel)\.} $start_name]} {
    return "steering"
  }
  return "control"
}

# ENDPOINTS
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
set histogram [dict create]
set groups [dict create]
set units [dict create]
set worst 1e9
foreach path_end $path_ends {
  set slack [expr {[$path_end slack] * 1e12}]
  set worst [expr {min($worst, $slack)}]
  set bin [expr {int(floor($slack / $bin_width))}]
  dict incr histogram $bin
  set end_name [get_full_name [[$path_end pin] instance]]
  set unit [lindex [split $end_name .] 0]
  if {![string match u_* $unit]} { set unit top }
  regsub {\[[0-9]+\](\$_[A-Z_]+_)?$} $end_name {} group
  regsub {(\$_[A-Z_]+_)$} $group {} group
  regsub {\[[0-9]+\]$} $group {} group
  set cause [cause_of $path_end]
  set key [list $unit $cause $group]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count group_worst
    dict set groups $key [list [incr count] [expr {min($group_worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
  set unit_key [list $unit $cause]
  if {[dict exists $units $unit_key]} {
    lassign [dict get $units $unit_key] count unit_worst
    dict set units $unit_key [list [incr count] [expr {min($unit_worst, $slack)}]]
  } else {
    dict set units $unit_key [list 1 $slack]
  }
}

# REPORT
puts [format "Census: %d endpoints below %.1f ps, worst %.1f ps" [llength $path_ends] $threshold \
  [expr {[llength $path_ends] ? $worst : 0.0}]]
puts "Histogram (ps, endpoints)"
foreach bin [lsort -integer [dict keys $histogram]] {
  puts [format "  %6.0f to %6.0f  %6d" [expr {$bin * $bin_width}] [expr {($bin + 1) * $bin_width}] \
    [dict get $histogram $bin]]
}
puts "By unit and cause (unit, cause, endpoints, worst ps)"
foreach key [lsort [dict keys $units]] {
  lassign [dict get $units $key] count unit_worst
  puts [format "  %-14s %-18s %6d %8.1f" {*}$key $count $unit_worst]
}
puts "By register group (unit, cause, group, endpoints, worst ps)"
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count group_worst
  puts [format "  %-14s %-18s %-48s %5d %8.1f" {*}$key $count $group_worst]
}
