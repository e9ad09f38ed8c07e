# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 and M2, straps on M5 to M9, and the block's supply pins on M8 and M9.
# The M5 straps stand 2.7 um apart, because the thin rails and the M2 to M5 via stacks
# between wider straps dropped 2.7% beside the pixel SRAMs.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M8 M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.096} -pitch {21.6} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.0} -pitch {21.6} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.0} -pitch {21.6} -offset {4.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# Cut pitches that keep the deck's via spacing between the wide upper straps.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAMs' supply pins run east-west on M4. M5 straps across them reach the core grid's M6.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram7_2048x39 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
