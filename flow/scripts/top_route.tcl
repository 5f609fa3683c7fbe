set checkpoint 4_cts
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl

# global route
# Overflow stops the stage here, because detailed routing does not converge on an overflowing guide.
global_route -congestion_iterations 50 -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# electrical and hold repair on global-route wires
# Setup is left to the ECO stage on extracted wires. On global-route wires each repair move reroutes its nets,
# and setup repair ran for over 20 minutes without reaching its first report line, on the worst 5% of the
# endpoints as on all of them.
repair_design
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repaired.rpt
estimate_parasitics -global_routing

source flow/scripts/stage_reports.tcl
set channel [open $reports/5_route_global.txt w]
report_corner_slack $channel func
close $channel
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/5_route_global_setup.txt
write_db $build/5_global.odb
