# CLOCK WIRES
# The tree is routed on M5 and above. The platform's clock estimate (51 ohm/um) is more than
# twice M5's resistance and would make the builder add levels that the routed tree does not need.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The builder puts macros on a tree of their own, which clocks the SRAMs well ahead of their pin
# registers and costs hundreds of hold buffers. Their clock pins are taken off the net here and
# hung on the register tree in the post-tree hook.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
puts "Clock tree: [dict size $::sram_clock_nets] SRAM clock pins held back"
