set checkpoint 3_place
source flow/scripts/load.tcl
source $wire_rc
foreach corner {slow fast} {
  read_liberty -corner $corner build/vmu_slice/views/vmu_slice_$corner.lib
}
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/scripts/top_route_layers.tcl
cover_slices_m6 $block $slice_keep_out $core_margin

# The side and south pins of the slices lie inside the abstract's obstructions, so their gcells keep an overflow
# that no rip-up removes. The route stops after ten congestion iterations instead of running to the limit.
global_route -congestion_report_file $reports/3_groute_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations 10
write_global_route_segments $reports/3_groute_segments.txt
report_spine_layers $block $reports/3_groute_spine.txt

# timing on the routed estimate
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/3_groute.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/3_groute_setup.txt
