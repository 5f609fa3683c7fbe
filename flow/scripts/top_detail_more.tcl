# detailed route, continued
# The router reads the route of the first three iterations (top_detail.tcl) and keeps it: its first iteration
# in this session routes only what is unrouted and then repairs the violations that the route has. It stops after
# 20 more iterations at most, so that the stage ends with a database in any case; the violations left are in
# the report and count in sign-off.
set checkpoint 5_route_first
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl
source flow/scripts/stage_reports.tcl

detailed_route -droute_end_iter 20 -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antennas.txt
estimate_parasitics -global_routing
report_clock_tree 5_route

write_db $build/5_route.odb
