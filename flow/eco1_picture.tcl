# ECO 1 PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# The new cells are highlighted, and the picture shows the part of the die around them.
select -type Inst -name {eco1_*} -highlight 0
select -type Inst -name {u_apb.events_dropped*} -highlight 1
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]] || [string match u_apb.events_dropped* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / $micron}]
    lappend ys [expr {double($y) / $micron}]
  }
}
set margin 6
set area [list [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}] \
  [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
# Only the nets of the new cells are drawn, so that the patch stands out among the 1.0 cells.
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]] || [string match u_apb.events_dropped* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        select -type Net -name [$net getName] -highlight 2
      }
    }
  }
}
save_image -area $area -resolution 0.03 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  $::env(GME_PICTURE)
