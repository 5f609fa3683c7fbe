set checkpoint 2_floorplan
source flow/scripts/load.tcl
read_constraints $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster $scan_cell]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# port buffers
# Every port that switches gets a buffer, before global placement spreads them. Added after it, the 3,294
# buffers stood in the first rows along the pin edges and global routing overflowed in 4,744 gcells. Case
# analysis would hide scan_en from buffer_ports.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

# global placement
# Routability mode spreads the port buffers along the pin edges, where the south edge's read-data ports left 103
# gcells over capacity with timing mode alone.
global_placement -timing_driven -routability_driven -density $place_density

# scan chains
source $stitch_script

# An endpoint left without a constraint fails the stage.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne {}} {
  puts $unconstrained
  error "constraints leave endpoints unchecked"
}

# electrical repair and legal placement
# Case analysis hides the scan enable tree from repair, so scan_en is released while the nets are repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# timing at the slow corner with estimated wires
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
sta::redirect_file_begin $reports/3_place.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage
sta::redirect_file_end

write_db $build/3_place.odb
write_def $build/3_place.def

# congestion, for the report only
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt -verbose
