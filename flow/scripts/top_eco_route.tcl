# Detailed route of the top's ECO, from the repaired and globally routed database that top_eco.tcl writes. The
# nets of pins on which a route stopped with DRT-1231 (flow/top_eco_access.txt, and 5_eco_access.txt written by
# eco_retry.tcl) lose their wires first, so that the router routes them again in full, and so do nets that the
# route left in a marker against an obstruction (top_eco_markers.tcl).
set checkpoint 5_eco_repaired
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl
source flow/scripts/eco_repair.tcl
source flow/scripts/top_eco_markers.tcl
puts "eco: [reroute_access_stops $block [list flow/top_eco_access.txt $build/5_eco_access.txt]] nets of pins where the route stopped rerouted"
puts "eco: [reroute_obstruction_markers $block $reports/5_route_drc.rpt] nets in markers against an obstruction rerouted"

source flow/scripts/rail_vias.tcl
set rail_vias [remove_rail_vias $block]
# The router writes its report after every iteration as well, for the run's progress (run 47's route gave none
# for two hours).
detailed_route -output_drc $reports/5_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
restore_rail_vias $rail_vias
global_connect

write_db $build/5_eco.odb
