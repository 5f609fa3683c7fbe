source flow/scripts/load.tcl

foreach file $lef_files {
  read_lef $file
}
foreach module $black_boxes {
  read_lef $build/../$module/views/$module.lef
}
read_verilog $build/1_synth.v
link_design $design

write_db $build/1_synth.odb
