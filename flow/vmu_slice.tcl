package require json

set design vmu_slice
set design_json designs/vmu_slice.json

# synthesis
set channel [open $design_json]
set rtl_files [dict get [json::json2dict [read $channel]] files]
close $channel
set black_boxes {}
set macros {fakeram_256x64}
set flavours {LVT}
set map_flavours {LVT}
set clock_period 1111

# constraints
set sdc_func constraints/vmu_slice.func.sdc
set sdc_shift constraints/vmu_slice.shift.sdc

# floorplan
set utilization 0.53
set core_rows 180
set core_margin 0.54
set top_layer M6
set macro_script flow/scripts/slice_macros.tcl
set pin_script flow/scripts/slice_pins.tcl
set grid_script flow/scripts/slice_grid.tcl

# The SRAM keep-out is wider across (x) than along (y) because the 139 pins on its side edge and their hold
# buffers are reached through it.
set macro_halo {2.16 0.54}
set tap_distance 25

# power grid
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# placement
set place_density 0.60
set scan_chains 2
set stitch_script flow/scripts/scan_stitch.tcl

# clock tree
# Each SRAM clock pin hangs on the register tree behind its own buffer.
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_buffer BUFx4_ASAP7_75t_L

# Leaf nets are kept within 20 um so that the clock pins stay under the 60 ps slew that sign-off allows at TT.
# The tree builder takes the clock gates as macro sinks, and clusters them across 84 um unless told otherwise.
set cts_cluster_size 10
set cts_cluster_diameter 20
set cts_gate_cluster_size 2
set cts_gate_cluster_diameter 20
set clock_pin_slew 55
set setup_margin 10

# The hold margin covers what a slice loses in flat timing at the top (4 to 6 ps), and the 6 ps by which
# sign-off read hold worse than the ECO's own extraction in run 08. The SRAM's own 50 ps hold comes from its
# Liberty view.
set hold_margin 12

# routing
# With a buffer at every port, the south edge's read-data ports left 88 to 103 gcells over capacity at the stock
# derate of a quarter, so the derate is lowered.
set route_adjustment 0.15
set route_setup_floor -30

# finishing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
