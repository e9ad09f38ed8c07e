# SCAN SWAP
# The kit's scan flops have more pins than the plain ones, so swapMaster cannot take them. Each
# plain flop is rebuilt as its scan twin under the same name, drive and Vt, with SE on scan_en.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $name -> edge drive flavour]} continue
  set scan_master [$db findMaster "SDF${edge}${drive}${flavour}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

# The timer dropped the exceptions that named the replaced flops, so the constraints are read again.
read_sdc $::env(GME_SDC)
