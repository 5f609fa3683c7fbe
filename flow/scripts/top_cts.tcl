set checkpoint 3_place
source flow/scripts/load.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner build/vmu_slice/views/vmu_slice_$corner.lib
}
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# clock tree
# The slices are sinks with the insertion delay of their views, so the tree builder clocks each slice pin early
# by the latency of the slice's own tree and the slice registers line up with the top's. The slices and the
# clock gates are macro sinks. Clusters of one crash the tree builder (signal 11 in writeClockNetsToDb).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 2 -macro_clustering_max_diameter 20 -repair_clock_nets

# slice clock pins
# The tree builder hangs two slices on one leaf net up to 60 um long, and the wire with both slices' pins gave
# 224 ps of slew at SS (run 14), so each slice pin gets a buffer of its own beside it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vmu_slice"} continue
  set name [$inst getName]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -location [list [expr {$x / double($dbu) - 3.0}] [expr {$y / double($dbu)}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}
foreach net [$block getNets] {
  if {[string match u_slice_*_clock* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# legal placement of the tree
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# timing with the built tree, before repair
# The constraints are read again so that the port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
source flow/scripts/stage_reports.tcl
report_clock_tree 4_cts_tree
set channel [open $reports/4_cts_tree.txt w]
report_corner_slack $channel func
close $channel
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/4_cts_tree_setup.txt
write_db $build/4_cts_tree.odb

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold is repaired with scan_en released, so the scan paths that mode shift times get their buffers too. The
# 6 ps margin covers what flat timing loses inside a slice.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
report_clock_tree 4_cts
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/4_cts_hold.txt
set channel [open $reports/4_cts.txt w]
report_corner_slack $channel func
close $channel
sta::redirect_file_begin $reports/4_cts_area.txt
report_clock_skew -digits 1
report_design_area
report_cell_usage
sta::redirect_file_end

write_db $build/4_cts.odb
