# SCAN FLOP SWAP
# Every flop becomes its scan twin with the same drive and threshold. The instance is
# rebuilt under its own name because the masters differ in pins. SE goes to scan_en, and
# SI takes the flop's own QN until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_.*)$} $name -> edge drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::report "Scan swap: $swapped flops"

foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    utl::error FLW 900 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
