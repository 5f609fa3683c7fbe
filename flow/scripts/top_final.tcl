# The ECO's database, or the detailed route's or the detour's where the make variable TOP_FINAL_FROM names it.
set checkpoint 5_eco
if {[info exists ::env(FINAL_FROM)]} {
  set checkpoint $::env(FINAL_FROM)
}
source flow/scripts/top_load.tcl

# The core grid's M6 straps over the slices go before anything is written.
source flow/scripts/top_grid_trim.tcl
trim_slice_straps $block

source flow/scripts/final_cleanup.tcl
write_verilog $build/6_final.v

# decap cells in the long empty stretches
source flow/scripts/decap_fill.tcl
set decaps {}
foreach size {10 6 4 2 1} {
  lappend decaps [[ord::get_db] findMaster DECAPx${size}_ASAP7_75t_R]
}
if {[lsearch $decaps NULL] >= 0} {
  error "final: a decap master is missing"
}
puts "final: [fill_decaps $block $decaps 0.216] decap cells placed"

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
source flow/scripts/final_outputs.tcl
