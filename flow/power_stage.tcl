# POWER OF A STAGE
# The workload's power at TT of a placed or clocked database, with placement parasitics and the
# activity that a sign-off run recorded. Registers, ports and gates keep their names from run to
# run, so their activity applies to a new layout; the nets between them get propagated activity.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [list {*}$::env(TC_NLDM_LIB_FILES) {*}$::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(POWER_DESIGN)

set ::clock_tree_built [expr {$::env(POWER_CLOCKED) ? 1 : 0}]
source $::env(GME_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# The recorded table gives transitions a second and the duty of each pin or port, by flat name.
namespace eval ::so {}
set table [open $::env(POWER_ACTIVITY)]
while {[gets $table line] >= 0} {
  if {[string match "set *" $line]} {
    eval $line
  }
}
close $table
set period_s [expr {[get_property [get_clocks clk] period] * 1e-12}]
set applied 0
foreach key [array names ::so::activity] {
  lassign $::so::activity($key) rate duty
  set name [string map {[ \\[ ] \\]} $key]
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    set_power_activity -input_ports $ports -activity [expr {$rate * $period_s}] -duty $duty
    incr applied
    continue
  }
  set dot [string last . $name]
  set pins [get_pins -quiet "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
  if {[llength $pins]} {
    set_power_activity -pins $pins -activity [expr {$rate * $period_s}] -duty $duty
    incr applied
  }
}
puts "Stage power: activity of $applied of [array size ::so::activity] recorded pins and ports applied"
report_power -digits 3
puts "Stage power: [format %.3f [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1000}]] mW without the macro figures"
