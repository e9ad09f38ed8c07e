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
