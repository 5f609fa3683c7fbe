set checkpoint 2_floorplan
source flow/scripts/load.tcl
source $wire_rc

# The shared loader reads no models of hardened levels, so the slice models are read here for each corner.
foreach corner {slow fast} {
  read_liberty -corner $corner build/vmu_slice/views/vmu_slice_$corner.lib
}
read_constraints $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster $scan_cell]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# request trunk band
# The band of the strip that carries the request trunks and their taps is kept free of other cells during global
# placement, because the taps of a slice's 1,232 pins already take about half of the horizontal tracks in its row
# there (run 14). The blockage is removed before repeater insertion, since the legalizer keeps cells out of a soft
# blockage too.
set core [$block getCoreArea]
set trunk_band_east [expr {$slice_x - $request_band}]
set trunk_band_width 80.0
set band [odb::dbBlockage_create $block [expr {round(($trunk_band_east - $trunk_band_width) * $dbu)}] \
  [$core yMin] [expr {round($slice_x * $dbu)}] [$core yMax]]
$band setSoft

# The taps stand on their trunks from the start, and stay fixed through global placement so that the request
# registers are drawn toward the band rather than into the channels beside the slice pins (run 15).
source flow/scripts/top_rows.tcl
source flow/scripts/top_request_taps.tcl
foreach tap $request_taps {
  $tap setPlacementStatus FIRM
}
source flow/scripts/top_read_repeaters.tcl
source flow/scripts/top_loop_region.tcl

# last return stage beside its slice
# Left to the placer, all four return stages of a slice stood beside the arbitration cluster, up to 250 um from
# the slice, and the last stage's wire to the ret_bank pins missed setup by 67 ps on global-route wires (run 23).
# The register behind each ret_ pin of a slice, with the inverters or buffers between them, therefore stands
# fixed through global placement at the east edge of the trunk band, level with the centre of that slice's ret_
# pins, so that the earlier stages spread along the way, where a whole cycle covers the wire.
set return_cells {}
foreach slice $slices {
  set inst [lindex $slice 1]
  set ys {}
  set cells {}
  foreach pin [$inst getITerms] {
    if {![string match ret_* [[$pin getMTerm] getName]]} continue
    lassign [$pin getAvgXY] found x y
    lappend ys $y
    set net [$pin getNet]
    set cell NULL
    for {set depth 0} {$depth < 3} {incr depth} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        error "return stage: [$inst getName]/[[$pin getMTerm] getName] has no driver"
      }
      set cell [$driver getInst]
      lappend cells $cell
      if {[[$cell getMaster] isSequential]} break
      set net NULL
      foreach term [$cell getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    }
    if {![[$cell getMaster] isSequential]} {
      error "return stage: no register within three cells of [$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  if {[llength $ys] != 16} {
    error "return stage: [llength $ys] ret_ pins on [$inst getName], expected 16"
  }
  set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set x [expr {round(($slice_x - $request_band - 4.0) * $dbu)}]
  foreach cell [lsort -unique $cells] {
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend return_cells $cell
  }
}
puts "return stage: [llength $return_cells] cells beside their slices"

# global placement
global_placement -timing_driven -density $place_density

# arbitration loop bound
# OpenROAD's placer left a region's cells where they started (a constant overflow of 1.10 over 600 iterations,
# with inclusive and exclusive regions alike), so the loop is bound in two passes instead. Its registers are
# moved into a square about their median position, keeping their order in x and in y, and fixed, and a second,
# incremental placement draws the loop's logic in after them.
set xs {}
set ys {}
foreach inst $loop_registers {
  lassign [$inst getLocation] x y
  lappend xs [list $x $inst]
  lappend ys [list $y $inst]
}
set count [llength $loop_registers]
set xs [lsort -integer -index 0 $xs]
set ys [lsort -integer -index 0 $ys]
set side [expr {round($loop_side * $dbu)}]
set loop_x0 [expr {[lindex $xs [expr {$count / 2}] 0] - $side / 2}]
set loop_y0 [expr {[lindex $ys [expr {$count / 2}] 0] - $side / 2}]
for {set rank 0} {$rank < $count} {incr rank} {
  set new_x([lindex $xs $rank 1]) [expr {$loop_x0 + round(($rank + 0.5) * $side / $count)}]
  set new_y([lindex $ys $rank 1]) [expr {$loop_y0 + round(($rank + 0.5) * $side / $count)}]
}
foreach inst $loop_registers {
  $inst setLocation $new_x($inst) $new_y($inst)
  $inst setPlacementStatus FIRM
}
global_placement -incremental -density $place_density
puts [format "arbitration loop: registers bound to x %.1f to %.1f and y %.1f to %.1f um" [expr {$loop_x0 / double($dbu)}] \
  [expr {($loop_x0 + $side) / double($dbu)}] [expr {$loop_y0 / double($dbu)}] [expr {($loop_y0 + $side) / double($dbu)}]]
foreach cell [concat $request_taps $return_cells $loop_registers] {
  $cell setPlacementStatus PLACED
}
odb::dbBlockage_destroy $band

# scan chains
source $stitch_script

# port buffers
# Every port that switches gets a buffer beside it, after the chain stitch has moved each scan_out port onto its
# chain. Case analysis would hide scan_en from buffer_ports.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

# An endpoint left without a constraint fails the stage.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne {}} {
  puts $unconstrained
  error "constraints leave endpoints unchecked"
}

# repeaters and electrical repair
# Case analysis hides the scan enable tree from repair, so scan_en is released while the nets are repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement

# The arbitration loop has weak drivers on its widest fanouts, so setup is repaired once on legal positions.
# Global-route wires took the loop from +0.2 ps on these estimates to -97.6 ps (run 20), on nets of 20 and 81
# loads that the estimate gives 53 and 86 ps less wire, so setup is repaired here against an 80 ps margin.
estimate_parasitics -placement
repair_timing -setup -setup_margin 80
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# timing at the slow corner with estimated wires, hold at the fast corner
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
sta::redirect_file_begin $reports/3_place.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage
sta::redirect_file_end

source flow/scripts/top_report.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
