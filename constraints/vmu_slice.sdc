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

# Every slice port is registered on the other side of the boundary. These budgets are provisional and give
# the top its register's clock to output (51 ps at SS with derate) plus repeated wire at 0.6 ps/um over the
# planned distance. They are replaced once placed wire lengths are known.
# The same budgets serve mode shift, because they are wire and logic delays that do not scale with the clock.

# request bus, west, from a lane pair's payload register along the strip: 51 + 0.6 x (30 + 432) = 328,
# budget 350
set_input_delay {*}$outside -max 350 [get_ports lane_*]
set_input_delay {*}$outside -min 0 [get_ports lane_*]

# grant and return controls, west: 51 + 0.6 x (30 + 247 to mid-height) = 217, budget 250
set_input_delay {*}$outside -max 250 [get_ports {grant_* ret_* emit_*}]
set_input_delay {*}$outside -min 0 [get_ports {grant_* ret_* emit_*}]

# reset tree and scan input registers stand beside the slice: 51 + 0.6 x 50 = 81, budget 150
set_input_delay {*}$outside -max 150 [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in*}]

# scan enable: top port 450 + 0.6 x (30 + 247) = 616, budget 650
set_input_delay {*}$outside -max 650 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# read-data bus, south, one cycle from a bank read register to a reorder-buffer entry in another slice:
# source slice 281, column 0.6 x 432 + 20 = 280, receiving slice 520, uncertainty 30
set_output_delay {*}$outside -max 800 [get_ports rd_local*]
set_output_delay {*}$outside -min 0 [get_ports rd_local*]
set_input_delay {*}$outside -max 561 [get_ports rd_bus*]
set_input_delay {*}$outside -min 0 [get_ports rd_bus*]

# load data and scan output, east: top ld_ budget 560 + 0.6 x 30 = 578, budget 580
set_output_delay {*}$outside -max 580 [get_ports {ld_data* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {ld_data* scan_out*}]
