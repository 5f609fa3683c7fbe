set checkpoint 3_place
source flow/scripts/load.tcl
read_constraints $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the registers, so
# their clock pins are taken off the clock net here and joined to the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# clock tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -repair_clock_nets

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that clocks the gate of the register
# driving its address. The SRAM clock then arrives within the registers' spread. The wire to the buffer lengthens
# that gate's leaf net, which the gate itself buffers from the registers.
proc driving_register {pin} {
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} break
    }
  }
}

proc gate_input_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$inst findITerm CLK] getNet]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set buffer_master [$db findMaster $sram_clock_buffer]
foreach sram $srams {
  set register [driving_register [$sram findITerm addr_in\[0\]]]
  set net [gate_input_net [[$register findITerm CLK] getNet]]
  set index [lsearch $srams $sram]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set pin [$sram findITerm clk]
  $pin connect $branch
  lassign [$pin getAvgXY] found x y
  $buffer setLocation [expr {$x - 2 * $dbu - [$buffer_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts "sram [$sram getName] clock from [$net getName], with register [$register getName]"
}

# Sign-off allows 60 ps of clock-pin slew at TT, and the routed slice of run 08 read about as much at TT in
# sign-off as at SS in its own report (90.4 against 94.1 ps), so the limit is taken at SS with a margin.
source flow/scripts/clock_leaves.tcl
puts "cts: [repair_clock_pin_slew $clock_pin_slew] leaf buffers"

# legal placement of the tree
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# timing with the built tree
# The constraints are read again so that the port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold is repaired with scan_en released, so the scan paths that mode shift times get their buffers too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
source flow/scripts/stage_reports.tcl
report_clock_tree 4_cts
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/4_cts_hold.txt
set channel [open $reports/4_cts.txt w]
report_corner_slack $channel func
close $channel
sta::redirect_file_begin $reports/4_cts_area.txt
report_clock_skew -digits 1
report_design_area
report_cell_usage
sta::redirect_file_end

write_db $build/4_cts.odb
