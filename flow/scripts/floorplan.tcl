set checkpoint 1_synth
source flow/scripts/load.tcl
read_constraints $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# outline from the synthesized area with scan flops
set flop_master [$db findMaster $flop_cell]
set scan_master [$db findMaster $scan_cell]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {$master eq $flop_master} {
    incr flops
  }
}
set scan_area [expr {$flops * ([$scan_master getWidth] - [$flop_master getWidth]) * [$flop_master getHeight] / double($dbu * $dbu)}]

# A level that gives its die in the settings keeps it, otherwise the outline is solved at the utilization.
if {![info exists die_area]} {
  set core_height [expr {$core_rows * $row_height}]
  set core_width [expr {($cell_area + $scan_area + $macro_area) / $utilization / $core_height}]

  # The die width is a multiple of 0.432 um, which is on the site grid and on every routing pitch up to M5.
  set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set die_area [list 0 0 $die_width $die_height]
}
lassign $die_area die_x0 die_y0 die_width die_height
initialize_floorplan -site asap7sc7p5t -die_area $die_area \
  -core_area [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set start_utilization [expr {($cell_area + $scan_area + $macro_area) / $core_area}]

# macros and pins
source $macro_script
source $pin_script

# scan flops
source flow/scripts/scan_swap.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# power grid
source $grid_script
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# outline report
set channel [open $reports/2_floorplan.txt w]
puts $channel [format "die_um %.3f %.3f" $die_width $die_height]
puts $channel [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "scan_area_um2 %.1f" $scan_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "start_utilization %.4f" $start_utilization]
puts $channel "scan_flops $flops"
close $channel

write_db $build/2_floorplan.odb
