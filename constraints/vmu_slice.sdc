if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every slice port is registered on the other side of the boundary. The budgets of ports that the top drives
# are set from the top's latest arrivals at the slice pins, counted from the slice's mean clock arrival at SS,
# with a margin, and leave the slice at least its own part of those paths (Paca-VMU specification, section
# Slice port budgets). The same budgets serve mode shift, because they are wire and logic delays that do not
# scale with the clock.

# request bus, west, from a lane pair's payload register through the trunk drivers: routed top 692, placed
# candidate 604, budget 700, which leaves the slice 381 against its part of 340
set_input_delay {*}$outside -max 700 [get_ports lane_*]
set_input_delay {*}$outside -min 0 [get_ports lane_*]

# grant and emit controls, west, from the arbitration loop at mid-height: routed top 558, budget 580, which
# leaves the slice 501 against its parts of 480 (grant_) and 462 (emit_)
set_input_delay {*}$outside -max 580 [get_ports {grant_* emit_*}]
set_input_delay {*}$outside -min 0 [get_ports {grant_* emit_*}]

# return controls, west, from the return stage's register beside the slice's ret_ pins: budget 400, which
# leaves the slice 681 against its part of 617
set_input_delay {*}$outside -max 400 [get_ports ret_*]
set_input_delay {*}$outside -min 0 [get_ports ret_*]

# reset tree and scan input registers stand beside the slice: 51 + 0.6 x 50 = 81, budget 150
set_input_delay {*}$outside -max 150 [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in*}]

# scan enable: top port 450 + 0.6 x (30 + 247) = 616, budget 650
set_input_delay {*}$outside -max 650 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# read-data bus, south, one cycle from a bank read register to a reorder-buffer entry in another slice:
# source slice 281, then the column; placed candidate 525 at the receiving pins, budget 600, which leaves the
# receiving slice 481 against its part of 327
set_output_delay {*}$outside -max 800 [get_ports rd_local*]
set_output_delay {*}$outside -min 0 [get_ports rd_local*]
set_input_delay {*}$outside -max 600 [get_ports rd_bus*]
set_input_delay {*}$outside -min 0 [get_ports rd_bus*]

# load data and scan output, east: top ld_ budget 560 + 0.6 x 30 = 578, budget 580
set_output_delay {*}$outside -max 580 [get_ports {ld_data* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {ld_data* scan_out*}]
