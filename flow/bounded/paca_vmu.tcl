source flow/paca_vmu.tcl

# The bounded revision synthesizes the patched copy that make bounded writes, with every setting of the base.
set design_json build/bounded/designs/paca_vmu_bounded.json
set channel [open $design_json]
set rtl_files [dict get [json::json2dict [read $channel]] files]
close $channel
set sdc_func build/bounded/constraints/paca_vmu.func.sdc
set sdc_shift build/bounded/constraints/paca_vmu.shift.sdc
