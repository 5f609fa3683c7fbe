package require json

set design paca_vmu
set design_json designs/paca_vmu.json

# synthesis
set channel [open $design_json]
set rtl_files [dict get [json::json2dict [read $channel]] files]
close $channel
set black_boxes {vmu_slice}
set macros {fakeram_256x64}
set flavours {LVT SLVT}
set map_flavours {LVT SLVT}
set clock_period 1111
set separate_registers {top_reset_n slice_reset_n}

# constraints
set sdc_func constraints/paca_vmu.func.sdc
set sdc_shift constraints/paca_vmu.shift.sdc
