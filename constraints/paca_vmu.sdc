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

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# The slice models carry no slew limit, so the read-data bus between slices takes the kit's 320 ps.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The port budgets are wire and logic delays outside the block, so mode shift keeps the functional figures.

# load-store unit link, west
set link_inputs [get_ports -filter "direction == input" req_*]
set_input_delay {*}$outside -max 450 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 500 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# register file write port, east
set_output_delay {*}$outside -max 560 [get_ports ld_*]
set_output_delay {*}$outside -min 0 [get_ports ld_*]

# The scan ports sit beside the link and the load data, so they take the budgets of those edges.
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 560 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# rst_n is asynchronous at the port and reaches only the first synchronizer stage. Its wire there is bounded
# to keep the synchronizer beside the pin, and it has no hold check because the reset is not launched by clk.
# The zero input delay on clk only lets the timer count the bounded path as constrained, since an endpoint
# reached from an unclocked port alone is reported as unconstrained. The bound itself is the maximum delay.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
