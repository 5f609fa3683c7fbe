set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
set macro_insts [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macro_insts]
if {[llength $macro_insts] != 4} {
  error "slice floorplan expects four SRAMs, found [llength $macro_insts]"
}

# The request bus enters the west edge, where the crossbar sits, so every SRAM faces west (R0) with its bank
# logic in the gap before it. The first gap also holds the crossbar and gets twice the width. The last SRAM
# stands flush with the east edge, where rows beside it would be too short for taps.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macro_width [expr {[[[lindex $macro_insts 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macro_insts 0] getMaster] getHeight] / double($dbu)}]
set gap [expr {($core_x1 - $core_x0 - 4 * $macro_width) / 5}]
set macro_x {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend macro_x [expr {$core_x0 + ($bank + 2) * $gap + $bank * $macro_width}]
}

# The SRAM pins are on a 48 nm pitch from its origin, so the row chosen nearest the middle must also put the
# origin on the M4 track grid.
set middle [expr {($core_y0 + $core_y1 - $macro_height) / 2}]
set best {}
for {set row 0} {$core_y0 + $row * $row_height + $macro_height <= $core_y1} {incr row} {
  set y [expr {$core_y0 + $row * $row_height}]
  if {round($y * 1000) % 48 != 0} continue
  if {$best eq {} || abs($y - $middle) < abs($best - $middle)} {
    set best $y
  }
}
set macro_y $best

foreach inst $macro_insts x $macro_x {
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
