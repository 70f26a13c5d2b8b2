# SCAN FLOP SWAP
# Synthesis maps every flop to DFFHQN, which has a scan twin SDFH of the same drive and pins
# CLK, D and QN. The flow has no scan insertion for ASAP7, so each flop is rebuilt here as its
# twin under the same name, with SE on the scan enable. SI is wired when the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} $name -> drive flavour]} continue
  set twin [$db findMaster SDFH${drive}${flavour}]

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    puts "Error: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
puts "Scan swap: $swapped flops now SDFH, $left left without scan"
if {$left > 0} {
  error "flops without a scan twin"
}
