set checkpoint 5_route
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
# The port budgets count from the register clock pin whose arrival is nearest the mean when the constraints are
# read, so they are read again on the extracted wires, as sign-off reads them.
read_constraints $sdc_func
source flow/scripts/stage_reports.tcl
set channel [open $reports/5_eco.txt w]
report_corner_slack $channel before
close $channel

source flow/scripts/eco_repair.tcl
set before [start_eco_repair $block $clock_pin_slew]

# setup and hold repair
# The top's timing repair differs from the slice's. On run 27's route, the slice's sequence spent about 100
# minutes in the stage, most in setup repair, without a second progress line: its rebuffer move failed on every
# high-fanout net of the replay queue (RSZ-0075, and RSZ-0074 'failed to build tree from global routes' when
# tried alone), since the global route kept with the routed database does not reach every pin of those nets.
# Without buffer moves, a trial on the same database took WNS from -50.2 to -27.8 ps in 30 iterations, at about
# 20 s an iteration, and then stopped on the same error from another move (run record 28). The setup repair is
# therefore limited to sizing, VT swap and pin swap, which need no tree from the global route. Should it still
# stop on an error, the stage says so in its log and goes on with the moves made until then. On run 27's route
# it took about an hour and reached +2.9 ps at SS before the route; the iteration limit below did not bound it
# there (its progress line counted 1,008 iterations), so the stage's time is not bounded by it.
set eco_setup_iterations 100
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -max_iterations $eco_setup_iterations} message]} {
  puts "eco: SETUP REPAIR STOPPED: $message"
}
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
  puts "eco: HOLD REPAIR STOPPED: $message"
}

puts "eco: [buffer_hold_leftovers $reports/5_eco_hold_left.txt $hold_margin] leftover hold endpoints buffered"
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

set channel [open $reports/5_eco.txt a]
report_corner_slack $channel repaired
close $channel

reroute_changed_nets $block $before $reports/5_eco_congestion.rpt

# The repaired and globally routed database is kept, and top_eco_route.tcl routes it in a session of its own, so
# that a route that stops (DRT-1231) can start again from it.
write_db $build/5_eco_repaired.odb
