source flow/scripts/load.tcl

foreach file $lef_files {
  read_lef $file
}
foreach module $black_boxes {
  read_lef $build/../$module/views/$module.lef
}
read_verilog $build/1_synth.v
link_design $design

# first synthesis counts
set cells 0
set flops 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  if {[string match {DFF*} [$master getName]]} {
    incr flops
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set channel [open $reports/1_synth.txt w]
puts $channel "cells $cells"
puts $channel "flops $flops"
puts $channel [format "cell_area_um2 %.1f" $area]
close $channel
puts "synthesis: $cells cells, $flops flops, [format %.1f $area] um2 without macros"

write_db $build/1_synth.odb
