set checkpoint 4_cts
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints $sdc_func

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment

# global route
# Overflow stops the stage here, because detailed routing does not converge on an overflowing guide.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global-route wires
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repaired.rpt
estimate_parasitics -global_routing

# Detailed routing starts only with setup near closure on the global-route wires, which come out pessimistic.
source flow/scripts/stage_reports.tcl
set channel [open $reports/5_route_global.txt w]
report_corner_slack $channel func
close $channel
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/5_route_global_setup.txt
if {$setup_slack < $route_setup_floor} {
  error [format "setup slack %.1f ps on global-route wires is below %.1f ps" $setup_slack $route_setup_floor]
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antennas.txt
estimate_parasitics -global_routing
report_clock_tree 5_route

write_db $build/5_route.odb
