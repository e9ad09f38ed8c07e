# ROUTED PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
# The M8 and M9 straps would cover everything, so supplies and fill are hidden and the signal
# wires show. The records take a coarser picture (GME_PICTURE_RESOLUTION, um a pixel).
set resolution [expr {[info exists ::env(GME_PICTURE_RESOLUTION)] ? $::env(GME_PICTURE_RESOLUTION) : 0.2}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(GME_PICTURE)

# SPARE GROUPS
# A second picture with the wires hidden, in which a box of this session alone marks each spare
# group, 3 um clear of its cells.
if {[info exists ::env(GME_SPARE_PICTURE)]} {
  set block [ord::get_db_block]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $group $corners
  }
  dict for {group corners} $boxes {
    lassign $corners x0 y0 x1 y1
    set region [odb::dbRegion_create $block "spares_$group"]
    odb::dbBox_create $region [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
  puts "Picture: [dict size $boxes] spare groups marked"
  save_image -resolution $resolution -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} $::env(GME_SPARE_PICTURE)
}
