# Last ECO round of the slice: on the routed database of the second round and its extracted wires, each LVT
# combinational cell on a setup path below the level's margin is swapped for its SLVT twin, which has the same
# footprint and pins, so that no cell moves and no wire is routed again. The second round's incremental route
# took the worst setup slack from +7.0 ps at its repair to -9.8 ps on the routed wires (run 44), and a further
# repair with a route would move paths again. A cell is swapped only where the hold slack at its output is at
# least hold_floor at both corners, since the faster cell shortens the hold paths through it too.
set checkpoint 5_eco_2
source flow/scripts/load.tcl
source flow/scripts/eco_flavours.tcl
read_lef -library $eco_flavour_lef
read_eco_flavour_liberty
set ::clock_tree_built 1

set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/$checkpoint.spef
}
read_constraints $sdc_func

set hold_floor 25
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
unset_case_analysis [get_ports scan_en]
set hold_before [worst_hold]
set sequential {^(SDF|DFF|DHL|DLL|ICG)}
set swapped {}
# Setup paths are those of mode func (scan_en held low); the hold slack is read with scan_en free, so that it
# covers the shift paths too.
for {set round 1} {$round <= 10} {incr round} {
  set_case_analysis 0 [get_ports scan_en]
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {![llength $paths]} break
  # The paths are read in full before any swap, since a swap invalidates them.
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $swapped $name] || $name in $candidates} continue
      lappend candidates $name
    }
  }
  set endpoints [llength $paths]
  unset_case_analysis [get_ports scan_en]
  set count 0
  set held 0
  foreach name $candidates {
    set inst [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp $sequential $base]} continue
    set hold {}
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      lappend hold [get_property $output slack_min]
    }
    if {[tcl::mathfunc::min {*}$hold] < $hold_floor} {
      incr held
      continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_$eco_flavour_cell_tag]
    if {![llength $twin]} continue
    replace_cell $inst [lindex $twin 0]
    dict set swapped $name $master
    incr count
  }
  puts "eco_vt: pass $round, $endpoints endpoints below $setup_margin ps, $count cells swapped, $held kept for hold"
  if {$count == 0} break
}
puts "eco_vt: [dict size $swapped] cells swapped to SLVT"
set channel [open $reports/5_eco_vt_swapped.txt w]
dict for {name master} $swapped {
  puts $channel "$name $master"
}
close $channel

# The round keeps the hold that it found: it stops if the worst hold slack in either mode fell below the level's
# hold margin and below the worst one before it.
unset_case_analysis [get_ports scan_en]
set hold_after [worst_hold]
set_case_analysis 0 [get_ports scan_en]
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_vt: worst setup %.1f ps, worst hold %.1f ps (%.1f ps before)" $setup_after $hold_after $hold_before]
if {$hold_after < $hold_margin && $hold_after < $hold_before} {
  error "eco_vt: the swaps took hold from $hold_before to $hold_after ps"
}
write_db $build/5_eco_vt.odb
