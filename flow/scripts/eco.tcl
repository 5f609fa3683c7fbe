set checkpoint 5_route
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints $sdc_func

set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}

source flow/scripts/eco_repair.tcl
set before [start_eco_repair $block $clock_pin_slew]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

puts "eco: [buffer_hold_leftovers $reports/5_eco_hold_left.txt $hold_margin] leftover hold endpoints buffered"
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

reroute_changed_nets $block $before $reports/5_eco_congestion.rpt

# An incremental route stopped twice in its second optimization iteration with DRT-1231, on pins of cells that
# the repair had not touched, whose access the kept wires around them had taken (run 42). Every signal wire is
# removed before the route, and the router routes the whole slice again from its guides. That route moves single
# paths by up to 13.6 ps against the wires that the repair saw, and a repair 15 ps past the margins added 437
# hold buffers, after which the global route overflowed (GRT-0232).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
global_connect

write_db $build/5_eco.odb
