set checkpoint 4_cts
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl

# hold repair on placement wires, before the global route
# On run 26's global route, hold repair with the level's route margins (15 ps, 35 ps at the input ports) was still
# running after 42 minutes, because each buffer that it inserts there is routed again for its parasitics. The
# paths that these margins are for are short, and run 25's loss on them came from the clock's arrival at the
# ingress registers, not from their data wires, so the hold repair runs here on placement wires, as in the tree
# stage, where it inserted 8,874 buffers in 27 minutes. The global route then routes the buffers with the rest.
estimate_parasitics -placement
source flow/scripts/top_hold.tcl
repair_hold_modes $route_hold_margin $route_input_hold_margin
detailed_placement

# global route
# Overflow stops the stage here, because detailed routing does not converge on an overflowing guide.
cover_slices_m6 $block $slice_keep_out $core_margin
global_route -congestion_iterations 50 -congestion_report_file $reports/5_route_congestion.rpt -verbose
report_spine_layers $block $reports/5_route_spine.txt
estimate_parasitics -global_routing

# electrical and setup repair on global-route wires
# Setup repair here ran for over 20 minutes without reaching its first report line when the arbitration loop
# missed by 97.6 ps on 1,328 endpoints (run 20). On the saved global route of run 23, with 455 endpoints inside
# the margin, it took 290 s and brought TNS from -1,490.5 to -199.5 ps.
# Each move here routes the changed nets again for their parasitics. On run 26's global route the setup repair
# with the tree stage's 10 ps and no slew margin took about 40 minutes; tries with the level's 45 ps, with 25 ps
# and with 10 ps, all after a 25% slew margin, were stopped after 30 to 50 minutes of setup repair, too early to
# judge them. This stage repairs slews to the limit and setup to 10 ps, as in run 25, and leaves what the route
# takes beyond that to the ECO.
# Hold is not repaired again on these wires; the stage's report gives what the setup repair left of it.
set route_setup_margin $setup_margin
repair_design
repair_timing -setup -setup_margin $route_setup_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repaired.rpt
report_spine_layers $block $reports/5_route_spine_repaired.txt
estimate_parasitics -global_routing

source flow/scripts/stage_reports.tcl
set channel [open $reports/5_route_global.txt w]
report_corner_slack $channel func
close $channel
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/5_route_global_setup.txt
write_db $build/5_global.odb
