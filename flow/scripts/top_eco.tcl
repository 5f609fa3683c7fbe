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

proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# repair on extracted wires
# Only cells that the repair adds, resizes or moves lose their wires, and the router then reroutes their nets.
# The margins are those of the clock tree stage.
set before [placement_state]
global_route -start_incremental

# The clock pins' slew on extracted wires came out well above the placement estimate in the routed slice (run 08),
# so the leaf buffers are repaired again here. The incremental route leaves new clock nets unrouted, so the new
# leaf nets stay signal nets.
source flow/scripts/clock_leaves.tcl
puts "eco: [repair_clock_pin_slew 55 0] leaf buffers"
foreach net [$block getNets] {
  if {[string match clock_leaf_* [$net getName]] && [$net getWire] eq "NULL"} {
    $net setSigType SIGNAL
  }
}

# A margin keeps the slews that later repairs add to under Liberty's limit.
repair_design -slew_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6

source flow/scripts/hold_leftovers.tcl
puts "eco: [buffer_hold_leftovers $reports/5_eco_hold_left.txt 6] leftover hold endpoints buffered"
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
global_connect

write_db $build/5_eco.odb
