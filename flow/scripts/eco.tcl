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

write_db $build/5_eco.odb
