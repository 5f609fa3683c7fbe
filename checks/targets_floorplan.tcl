set failures 0

proc result {ok item text} {
  global failures
  puts "targets: [expr {$ok ? "PASS" : "FAIL"}] $item $text"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts "targets: [expr {$failures ? "$failures failed" : "all passed"}]"
  exit [expr {$failures > 0}]
}

proc read_block {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}

proc microns {block value} {
  expr {$value / double([$block getDbUnitsPerMicron])}
}

# starting utilization of the slice: cells and SRAMs over the core, taps left out
if {[file readable $::env(SLICE_FLOORPLAN)]} {
  set block [read_block $::env(SLICE_FLOORPLAN)]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  result [expr {$utilization >= 52.5 && $utilization < 53.5}] utilization [format \
    "slice floorplan %.2f%% (%.1f of %.1f um2), limit 53%% to the nearest percent" $utilization $area $core_area]
} else {
  result 0 input "$::env(SLICE_FLOORPLAN) is missing"
}

# channels between neighbouring slices, north to south
if {![file readable $::env(TOP_DATABASE)]} {
  result 0 input "$::env(TOP_DATABASE) is missing"
  finish
}
set block [read_block $::env(TOP_DATABASE)]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vmu_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [$box yMin] [$box yMax]]
  }
}
if {[llength $slices] < 2} {
  result 0 channels "[llength $slices] slices in $::env(TOP_DATABASE), no channel to measure"
  finish
}
set slices [lsort -integer -decreasing -index 1 $slices]
foreach upper [lrange $slices 0 end-1] lower [lrange $slices 1 end] {
  set width [microns $block [expr {[lindex $upper 1] - [lindex $lower 2]}]]
  result [expr {$width > 0 && $width <= 12.0}] channel [format "%s to %s: %.3f um, limit 12 um" \
    [lindex $upper 0] [lindex $lower 0] $width]
}
puts "targets: NOT MEASURED die_aspect, which sign-off judges at the top as its goal die_aspect"

finish
