set checkpoint 5_route
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
source flow/scripts/stage_reports.tcl
set channel [open $reports/5_eco.txt w]
report_corner_slack $channel before
close $channel

source flow/scripts/eco_repair.tcl

write_db $build/5_eco.odb
