set level $::env(LEVEL)
set view $::env(VIEW)
source flow/$level.tcl
source flow/scripts/libraries.tcl
set build build/$level
file mkdir $build/views
set_thread_count $::env(THREADS)

# abstract
# The obstruction of the level's top routing layer is left out, because OpenROAD's global router closes the
# layer above a macro's topmost obstruction as well, which would take M7 from the top over every slice. The
# top blocks that layer over the slices by routing blockages of its own.
if {$view eq "lef"} {
  read_db $build/6_final.odb
  set abstract $build/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set channel [open $abstract]
  set text [read $channel]
  close $channel
  if {![regsub "\n    LAYER $top_layer ;\n     RECT \[^\n\]*\n" $text "\n" text]} {
    error "$abstract: no $top_layer obstruction found"
  }
  set channel [open $abstract w]
  puts -nonewline $channel $text
  close $channel
  exit
}

# A session reads one corner only. With several corners loaded, every model gets the slow clock to output.
source $platform/liberty_suppressions.tcl
set liberty(typical) [string map {_SS_ _TT_} $liberty(slow)]
foreach file $liberty($view) {
  read_liberty $file
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The constraints are read without their port drivers and loads. write_timing_model would add the clock
# port's driving cell to every arc, and the output load to every table.
set ::clock_tree_built 1
rename ::set_driving_cell ::ignored_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $sdc_func
rename ::set_driving_cell {}
rename ::ignored_set_driving_cell ::set_driving_cell
set_load 0 [all_outputs]

# scan_en is released so that the model keeps its arcs for mode shift
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${design}_$view -cell_name $design $build/views/${design}_$view.lib
