# CONGESTION PICTURE
# The estimated routing congestion (RUDY) of the global-routed placement, over the macros and the
# cells, with nets and supplies hidden
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_1_grt.def
save_image -resolution 0.5 \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  $::env(GME_PICTURE)
