yosys -import
package require struct::set

set level paca_vmu
source flow/$level.tcl
source flow/scripts/libraries.tcl
set gold $::env(GOLD)
set gate $::env(GATE)
set report $::env(REPORT)

# cells
# Gates are read with their functions. Flops, clock gates, SRAMs and the slice are black boxes, so that each
# design is cut at their pins and compared register by register.
foreach file $liberty(slow) {
  if {[string match *_SEQ_* $file] || ![string match *asap7sc7p5t_* $file]} {
    read_liberty -lib $file
  } else {
    read_liberty -ignore_miss_func $file
  }
}
read_verilog -lib build/vmu_slice/6_final.v

foreach {netlist name} [list $gold gold $gate gate] {
  read_verilog $netlist
  yosys rename $design $name
}
delete gold/t:TAPCELL* gold/t:DECAP* gold/t:FILLER* gate/t:TAPCELL* gate/t:DECAP* gate/t:FILLER*
hierarchy -check
flatten -noscopeinfo gold gate
expose -evert gold/t:* gold/t:\$* %d gate/t:* gate/t:\$* %d
opt_clean -purge gold gate

# Scan is compared in functional mode only: the layout's scan pins and the chains' ends are set aside.
delete -port gold/w:*.SE gold/w:*.SI gate/w:*.SE gate/w:*.SI
delete -port gold/w:*.scan_in* gate/w:*.scan_in* gold/w:scan_out gate/w:scan_out
opt_clean -purge gold gate

# The ports of the two designs must now be the same, since each register and slice pin is one.
foreach module {gold gate} {
  set names [split [string trim [tee -q -s result.string select -list $module/x:*]] "\n"]
  set ports($module) [lsort -unique [lmap name $names {string range $name [string length $module/] end}]]
}
set only_gold [struct::set difference $ports(gold) $ports(gate)]
set only_gate [struct::set difference $ports(gate) $ports(gold)]

set channel [open $report w]
puts $channel "gold $gold"
puts $channel "gate $gate"
puts $channel "ports only in gold [llength $only_gold] [lrange $only_gold 0 9]"
puts $channel "ports only in gate [llength $only_gate] [lrange $only_gate 0 9]"
close $channel
if {[llength $only_gold] || [llength $only_gate]} {
  puts "eco equivalence: FAIL, the designs differ in registers or slice pins, see $report"
  exit 1
}

# one miter over every register input, slice input and output port, proved by ABC
# Yosys's equiv_simple stopped for over ten minutes on one output bit of this design, so the miter goes to ABC.
set points [llength [split [string trim [tee -q -s result.string select -list gold/o:*]] "\n"]]
miter -equiv -flatten gold gate miter
hierarchy -top miter
techmap miter
opt_clean -purge miter
aigmap miter
write_aiger -zinit -map [file rootname $report].map [file rootname $report].aig
set result [exec yosys-abc -c "read_aiger [file rootname $report].aig; strash; iprove; print_status" 2>@1]

set channel [open $report a]
puts $channel "compared points $points"
puts $channel [string trim $result]
close $channel

# ABC's status 1 is a miter that no input can raise, 0 a counterexample and -1 no decision.
if {![regexp {\mUNSATISFIABLE\M} $result] || ![regexp {Status = 1\M} $result]} {
  puts "eco equivalence: FAIL, see $report"
  puts $result
  exit 1
}
puts "eco equivalence: PASS, $points points proved"
