# slices in one column, slice 0 at the north
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vmu_slice" && [regexp {(\d+)$} [$inst getName] -> index]} {
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[lmap entry $slices {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
  error "top floorplan expects vmu_slice instances 0 to 7, found [llength $slices]"
}

foreach entry $slices {
  lassign $entry index inst
  set slice_y($index) [format %.3f [expr {$slice_grid + (7 - $index) * $slice_pitch}]]
  place_macro -macro_name [$inst getName] -location [list $slice_x $slice_y($index)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Request tap band west of each slice. The blockage is soft, because the taps stand in it and a hard blockage
# fails the placement check on them.
foreach entry $slices {
  set index [lindex $entry 0]
  create_blockage -soft -region [list [expr {$slice_x - $request_band}] $slice_y($index) $slice_x \
    [expr {$slice_y($index) + $slice_height}]]
}
