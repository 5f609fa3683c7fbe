# Timing ECO of the slice in two rounds. The first repairs on the route stage's extracted wires and routes the
# whole slice again from its guides; the second repairs on the first round's extracted wires and routes only what
# it changed. ECO_ROUND gives the round (1 when unset).
set round 1
if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
}
if {$round == 1} {
  set checkpoint 5_route
  set output 5_eco
} else {
  set checkpoint 5_eco
  set output 5_eco_2
}
source flow/scripts/load.tcl
set ::clock_tree_built 1

# The port budgets count from the register clock pin whose arrival is nearest the mean when the constraints are
# read. Read before the parasitics, as in the first round, that pin is chosen on estimated wires, and sign-off,
# which reads the extracted wires first, chose one 16.8 ps later on run 42's final database, so that its input
# paths read 16.9 ps worse than the flow's. The second round reads the constraints after the parasitics.
if {$round == 1} {
  read_constraints $sdc_func
}
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner {slow fast} {
  read_spef -corner $corner $build/$checkpoint.spef
}
if {$round != 1} {
  read_constraints $sdc_func
}

source flow/scripts/eco_repair.tcl
set before [start_eco_repair $block $clock_pin_slew]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

puts "eco: [buffer_hold_leftovers $reports/${output}_hold_left.txt $hold_margin] leftover hold endpoints buffered"
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

reroute_changed_nets $block $before $reports/${output}_congestion.rpt

if {$round == 1} {
  # An incremental route stopped twice in its second optimization iteration with DRT-1231, on pins of cells that
  # the repair had not touched (run 42). In the first round every signal wire is removed before the route, and
  # the router routes the whole slice again from its guides. That route moves single paths by up to 13.6 ps
  # against the wires that the repair saw, and a repair 15 ps past the margins added 437 hold buffers, after
  # which the global route overflowed (GRT-0232). The second round therefore repairs on these wires.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  # The second round keeps the first round's wires but for the nets of the cells that it changed, and of the pins
  # on which this round's incremental route stopped with DRT-1231: those that flow/eco_access.txt lists, and those
  # of earlier tries of this run (${output}_access.txt, written by eco_retry.tcl). Removing the wires of every
  # net within a micrometre of a changed cell as well (1,954 more nets, run 44) did not keep the route from
  # stopping, and took the worst setup slack from +7.0 ps at the repair to -14.8 ps on the routed wires.
  set stops [reroute_access_stops $block [list flow/eco_access.txt $build/${output}_access.txt]]
  puts "eco: $stops nets of pins where the route stopped rerouted"
}
detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1
global_connect

write_db $build/$output.odb
