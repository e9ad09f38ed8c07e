# CLOCK WIRES
# The tree is routed on M5 and above. The platform's clock estimate (51 ohm/um) is more than
# twice M5's resistance and would make the builder add levels that the routed tree does not need.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The builder puts macros on a tree of their own, which clocks the SRAMs well ahead of their pin
# registers and costs hundreds of hold buffers. Each SRAM's clock comes from its own clock gate,
# so the gate's clock pin is taken off the net here, which leaves the gate and its SRAM out of the
# tree. The post-tree hook hangs the gate on the register tree.
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gated [$pin getNet]
  if {$gated eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  set gate NULL
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM [$inst getName] is not clocked by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set net [$gate_clock getNet]
  if {$net eq "NULL"} {
    error "clock gate [$gate getName] of SRAM [$inst getName] has no clock"
  }
  dict set ::sram_clock_gates [$inst getName] [list [$gate getName] [$net getName]]
  $gate_clock disconnect
}
puts "Clock tree: [dict size $::sram_clock_gates] SRAM clock gates held back"
