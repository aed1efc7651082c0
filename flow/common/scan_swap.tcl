# Every DFFHQN becomes the SDFH of the same drive and threshold. SDFH has
# only QN, like DFFHQN, so the function is kept and the chains invert.
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] && $inst ni $scan_excluded_insts} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  set name [$inst getName]
  set scan_master [$db findMaster [string map {DFFHQN SDFH} [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net

  # SI loops back to QN until the chains are stitched
  [$scan_flop findITerm SI] connect [dict get $nets QN]
}
global_connect
puts "scan: [llength $plain_flops] flip-flops swapped, [llength $scan_excluded_insts] kept out"
