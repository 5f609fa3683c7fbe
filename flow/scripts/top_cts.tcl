set checkpoint 3_place
source flow/scripts/load.tcl
source $wire_rc
foreach corner {slow fast} {
  read_liberty -corner $corner build/vmu_slice/views/vmu_slice_$corner.lib
}
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The clock tree follows the physical plan: the slices hang on a distribution of their own from the clock pin, a
# trunk beside the column with one branch to each slice's clk pin, and the top's registers on a tree that the
# tree builder balances, through their clock gates, under a root delay. The root delay is sized so that the
# top's registers are clocked with the slices' port registers, which lie behind the latency of the slice's own
# tree. The tree builder is not given the slices as sinks: with them, it balanced their latency with delay chains
# throughout the register tree and clocked the top's registers 100 ps after the slices' (run record 18).

# mean clock latency at the slice's port registers, from the routed slice whose views the top reads
set channel [open build/vmu_slice/reports/6_final_clock.txt]
set text [read $channel]
close $channel
foreach corner {slow fast} {
  if {![regexp "$corner port_register_latency_ps min \[0-9.\]+ mean (\[0-9.\]+)" $text -> latency]} {
    error "no $corner port register latency in the slice's final clock report"
  }
  set slice_latency($corner) $latency
}

# slices, north to south, and their clock pins
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vmu_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {
  expr {[lindex [[$b findITerm clk] getAvgXY] 2] - [lindex [[$a findITerm clk] getAvgXY] 2]}
}}} $slices]
set slice_pin_y {}
foreach inst $slices {
  lappend slice_pin_y [expr {[lindex [[$inst findITerm clk] getAvgXY] 2] / double($dbu)}]
}
set slice_x [expr {[lindex [[lindex $slices 0] getLocation] 0] / double($dbu)}]

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
foreach inst $slices {
  [$inst findITerm clk] disconnect
}

# register tree
# The top's registers and clock gates are the only sinks. The tree builder balances the gated branches with the
# free ones.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 -repair_clock_nets

# clock-pin slew
# Sign-off allows 60 ps of slew at any clock pin at TT. The tree builder hangs some registers on upper branch
# nets, the sparse gated groups of the issue lanes and the slice reset registers in the channels among them, and
# those registers saw up to 180 ps at SS in trials on the placement of run 17. Every clock pin above 55 ps at SS
# gets a leaf buffer. The routed slice read about as much slew at TT in sign-off as at SS in its own final report
# (90.4 against 94.1 ps), so the limit is taken at SS with a margin.
source flow/scripts/clock_leaves.tcl
set leaf_buffers [repair_clock_pin_slew $clock_pin_slew]

# Places a clock buffer of a master, drives it from a net and returns the net that it drives.
proc clock_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu / 54.0) * 54}] [expr {round($y * $dbu / 270.0) * 270}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# port buffer
# The clock pin feeds one buffer beside it, which drives the slice distribution and the root delay.
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]
set register_root [$port_net getITerms]
set clock_root [clock_buffer clock_port_buffer BUFx24_ASAP7_75t_L [expr {$port_x + 2.0}] $port_y $port_net]
foreach pin $register_root {
  $pin disconnect
  $pin connect $clock_root
}

# slice distribution
# The top's registers are clocked with the slices' port registers, behind the slice distribution and the
# slice's own tree, so every buffer on the distribution adds to the latency of the whole top. It has six: a
# repeater halfway across the strip, then a trunk 4 um west of the column that splits in halves and pairs at the
# midpoints of the slices' clock pins, so that every branch passes the same buffers and the same length of wire,
# and a buffer beside each slice's pin, which loads its branch with 17 fF. In trials on the placement of run 17,
# ten BUFx12 stages 30 to 75 um apart put the slices' pins at 384 ps at SS, and five BUFx24 stages 60 to 120 um
# apart at 315 ps but with 75 ps of slew at the pins, which two slices shared.
set trunk_x [expr {$slice_x - 4.0}]
set middle_y [expr {([lindex $slice_pin_y 0] + [lindex $slice_pin_y end]) / 2}]
set run [clock_buffer slice_clock_run BUFx24_ASAP7_75t_L [expr {($port_x + $trunk_x) / 2}] $port_y $clock_root]
set trunk [clock_buffer slice_clock_trunk BUFx24_ASAP7_75t_L $trunk_x $middle_y $run]
foreach half {0 1} {
  set group [lrange $slice_pin_y [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_y [expr {([lindex $group 0] + [lindex $group 3]) / 2}]
  set half_net [clock_buffer slice_clock_half_$half BUFx24_ASAP7_75t_L $trunk_x $half_y $trunk]
  foreach pair {0 1} {
    set index [expr {4 * $half + 2 * $pair}]
    set pair_y [expr {([lindex $slice_pin_y $index] + [lindex $slice_pin_y [expr {$index + 1}]]) / 2}]
    set pair_net [clock_buffer slice_clock_pair_[expr {$index / 2}] BUFx24_ASAP7_75t_L $trunk_x $pair_y $half_net]
    foreach member {0 1} {
      set inst [lindex $slices [expr {$index + $member}]]
      set branch [clock_buffer [$inst getName]_clock_buffer BUFx12_ASAP7_75t_L [expr {$slice_x - 2.0}] \
        [lindex $slice_pin_y [expr {$index + $member}]] $pair_net]
      [$inst findITerm clk] connect $branch
    }
  }
}

# Mean clock arrival over a list of clock pins at a corner: late at the slow corner, early at the fast one.
proc mean_arrival {pins corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match u_slice_* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
set slice_pins [lmap inst $slices {get_pins [$inst getName]/clk}]

# root delay
# Buffers are added one at a time between the port buffer and the register tree's root while the top's registers
# are clocked more than half a buffer before the slices' port registers at the slow corner, where the paths from
# the top into the slices bind. The buffers slow down less than the slice's tree from the fast corner to the slow
# one (1.6 against 1.9 times), so at the fast corner the top's registers come out about 15 ps early, which the
# hold of those paths allows (run record 19). The first step is taken as 15 ps until one is measured.
proc clock_gap {} {
  global slice_pins register_pins slice_latency
  return [expr {[mean_arrival $slice_pins slow] + $slice_latency(slow) - [mean_arrival $register_pins slow]}]
}
estimate_parasitics -placement
set step 15.0
set delays 0
set root_x [expr {$port_x + 6.0}]
while {[clock_gap] > $step / 2 && $delays < 30} {
  set before [clock_gap]
  set net [clock_buffer clock_root_delay_$delays BUFx12_ASAP7_75t_L [expr {$root_x + 2.0 * $delays}] $port_y \
    $clock_root]
  foreach pin $register_root {
    $pin disconnect
    $pin connect $net
  }
  set register_root [list [[$block findInst clock_root_delay_$delays] findITerm A]]
  incr delays
  estimate_parasitics -placement
  set step [expr {$before - [clock_gap]}]
}
set channel [open $reports/4_cts_balance.txt w]
puts $channel "leaf_buffers $leaf_buffers root_delay_buffers $delays"
foreach corner {slow fast} {
  set slice_mean [expr {[mean_arrival $slice_pins $corner] + $slice_latency($corner)}]
  set register_mean [mean_arrival $register_pins $corner]
  puts $channel [format "%s slice_pin_ps %.1f slice_registers_ps %.1f top_registers_ps %.1f top_minus_slice_ps %.1f" \
    $corner [mean_arrival $slice_pins $corner] $slice_mean $register_mean [expr {$register_mean - $slice_mean}]]
}
close $channel

# legal placement of the tree
detailed_placement
check_placement -verbose

# timing with the built tree, before repair
# The constraints are read again so that the port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
source flow/scripts/stage_reports.tcl
report_clock_tree 4_cts_tree
set channel [open $reports/4_cts_tree.txt w]
report_corner_slack $channel func
close $channel
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/4_cts_tree_setup.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/4_cts_tree_hold.txt
write_db $build/4_cts_tree.odb

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold is repaired in both modes, so the scan paths that mode shift times get their buffers too. The 6 ps
# margin covers what flat timing loses inside a slice.
source flow/scripts/top_hold.tcl
repair_hold_modes $hold_margin

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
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
