# ECO PICTURES
# The whole block with a box round the spares that the ECO used, and a close view of them, the
# cells that they connect to and the new wires.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Cells of the connection list, and the nets on their pins
set used {}
set handle [open $::env(GME_ECO_PLAN)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "instance,pin,net"} continue
  set name [lindex [split $line ","] 0]
  if {[lsearch -exact $used $name] < 0} {
    lappend used $name
  }
}
close $handle
set cells {}
foreach name $used {
  set found [lmap inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {set inst} else continue
  }]
  if {[llength $found] != 1} {
    error "Picture: $name names [llength $found] cells"
  }
  lappend cells [lindex $found 0]
}
set spares [lmap inst $cells {if {[string match spare_* [$inst getName]]} {set inst} else continue}]

proc bounds {insts} {
  set box [[lindex $insts 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $y0 $x1 $y1
}

# WHOLE BLOCK
set margin [expr {6 * $micron}]
lassign [bounds $spares] x0 y0 x1 y1
set region [odb::dbRegion_create $block eco_spares]
odb::dbBox_create $region [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
  [expr {$y1 + $margin}]
save_image -resolution $::env(GME_PICTURE_RESOLUTION) -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} $::env(GME_PICTURE_DIE)

# CLOSE VIEW
# A box marks each used spare, with the cell outlines and the signal wires around them. Supplies
# and fill are hidden.
set mark [expr {$micron / 10}]
foreach inst $spares {
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block "eco_[$inst getName]"]
  odb::dbBox_create $region [expr {[$box xMin] - $mark}] [expr {[$box yMin] - $mark}] \
    [expr {[$box xMax] + $mark}] [expr {[$box yMax] + $mark}]
}
set view [expr {3 * $micron}]
lassign [bounds $cells] x0 y0 x1 y1
set area [lmap value [list [expr {$x0 - $view}] [expr {$y0 - $view}] [expr {$x1 + $view}] [expr {$y1 + $view}]] {
  expr {$value / double($micron)}
}]
save_image -area $area -resolution 0.025 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} \
  $::env(GME_PICTURE)
puts "Picture: [llength $spares] spares and [expr {[llength $cells] - [llength $spares]}] release cells marked, area $area um"
