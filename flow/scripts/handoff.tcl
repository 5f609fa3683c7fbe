set view $::env(VIEW)
set routed $::env(ROUTED)
set handoff $::env(HANDOFF)
set level paca_vmu
source flow/$level.tcl
source flow/scripts/libraries.tcl
file mkdir $handoff
set_thread_count $::env(THREADS)

# abstract of the top, with every obstruction
if {$view eq "lef"} {
  read_db $routed/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  exit
}

# timing model, one corner per session, with the slices as their own views of that corner
source $platform/liberty_suppressions.tcl
set liberty(typical) [string map {_SS_ _TT_} $liberty(slow)]
foreach file $liberty($view) {
  read_liberty $file
}
read_liberty build/vmu_slice/views/vmu_slice_$view.lib
read_db $routed/6_final.odb
read_spef $routed/6_final.spef

# The model leaves out the port drivers and loads of the constraints, which belong to the integration.
set ::clock_tree_built 1
rename ::set_driving_cell ::ignored_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $sdc_func
rename ::set_driving_cell {}
rename ::ignored_set_driving_cell ::set_driving_cell
set_load 0 [all_outputs]
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib

# insertion delay, and the register that the port budgets count from at this corner
set reference [lindex [at_mean_arrival clk] end]
set channel [open $handoff/${design}_${view}_clock.txt w]
puts $channel "corner $view"
puts $channel [format "mean arrival at the registers %.1f ps after an ideal edge at port clk" [mean_clock_arrival clk]]
puts $channel "reference clock pin [get_full_name $reference]"
close $channel
