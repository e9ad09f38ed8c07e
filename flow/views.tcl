# LIBRARIES AND DESIGN
# One session a mode, since a session holds the constraints of one.
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEWS_DESIGN)
read_spef $views/gme_top_SS.spef

# CONSTRAINTS
# Read as sign-off reads them after the tree, so each port budget names the register nearest
# the mean clock arrival at SS and the file no longer sources the sign-off procedures.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set sdc_file $views/gme_top_$mode.sdc
write_sdc -no_timestamp $sdc_file.new

# RESET BOUNDS
# The timing models carry no bound on rst_n and presetn, so the written file must. Each bound is
# looked for as one statement, with the writer's continuation lines joined.
set channel [open $sdc_file.new]
set statements [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel
set missing {}
foreach {port clock} {rst_n clk rst_n pclk presetn pclk} {
  set pattern [format {^set_max_delay -ignore_clock_latency +-from .*\[get_ports \{%s\}\].* -to \[get_clocks \{%s\}\] } \
    $port $clock]
  if {![llength [lsearch -all -regexp $statements $pattern]]} {
    lappend missing "set_max_delay from $port to $clock"
  }
}
foreach port {rst_n presetn} {
  set pattern [format {^set_false_path -hold +-from .*\[get_ports \{%s\}\][^-]*$} $port]
  if {![llength [lsearch -all -regexp $statements $pattern]]} {
    lappend missing "set_false_path -hold from $port"
  }
}
if {[llength $missing]} {
  puts "Views: FAIL, $sdc_file.new lacks the reset bounds: [join $missing {, }]"
  exit 1
}
file rename -force $sdc_file.new $sdc_file
puts "Views: $sdc_file carries the reset bounds"

# ABSTRACT
# Every layer in use is closed over the whole block, so the chip routes no signal across it. The
# abstract is the same in both modes, so the functional session writes it.
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/gme_top.lef
}
