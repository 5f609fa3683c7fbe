# scan_replace crashes on asap7, so each plain flop is replaced by its scan twin through odb. The scan input
# stays open until the chains are stitched after placement.
set enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $scan_master || ![string match {DFF*} [$master getName]]} continue
  if {$master ne $flop_master} {
    error "[$inst getName]: [$master getName] has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops"
