set checkpoint 3_place
source flow/scripts/load.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner build/vmu_slice/views/vmu_slice_$corner.lib
}
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M6 0.25

# The read-data spine runs straight over the slice column on M7 and needs little room to detour, while the kit's
# derate of a quarter would leave fewer tracks there than spine bits. The router rounds each gcell's 8.9 M7
# tracks down after the derate, so even 5% costs a whole track and the column is not derated at all. The strip
# and the east gap are brought back to the stock quarter by region, since a region can only take away.
set_global_routing_layer_adjustment M7 $column_adjustment_m7
set restore [expr {1 - 0.75 / (1 - $column_adjustment_m7)}]
set_global_routing_region_adjustment [list 0 0 $slice_x $die_height] -layer M7 -adjustment $restore
set_global_routing_region_adjustment [list [expr {$slice_x + $slice_width}] 0 $die_width $die_height] \
  -layer M7 -adjustment $restore

# The side and south pins of the slices lie inside the abstract's obstructions, so their gcells keep an overflow
# that no rip-up removes. The route stops after ten congestion iterations instead of running to the limit.
global_route -congestion_report_file $reports/3_groute_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations 10
write_global_route_segments $reports/3_groute_segments.txt

# timing on the routed estimate
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/3_groute.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/3_groute_setup.txt
