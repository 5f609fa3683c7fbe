# Places cells, given as {x inst} with x in database units, in the rows that lie wholly between low and high.
# Each row is filled from west to east, and a cell takes the row nearest start in which it lands within shift of
# its x, clear of the cells already placed there. The cells end up fixed. Returns the number of rows that the
# deepest cell needed.
proc place_in_rows {wanted low high start {shift 1.5}} {
  global block dbu
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      lappend rows [list [expr {abs([$box yMin] - $start)}] [$box yMin] $row]
    }
  }
  if {![llength $rows]} {
    error "no rows between $low and $high"
  }
  set rows [lsort -integer -index 0 $rows]
  foreach entry $rows {
    set y [lindex $entry 1]
    set obstacles($y) {}
    set frontier($y) [[[lindex $entry 2] getBBox] xMin]
  }
  foreach other [$block getInsts] {
    if {![$other isPlaced]} continue
    set box [$other getBBox]
    if {[$box yMax] <= $low || [$box yMin] >= $high} continue
    foreach entry $rows {
      set y [lindex $entry 1]
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        lappend obstacles($y) [list [$box xMin] [$box xMax]]
      }
    }
  }

  set reach [expr {round($shift * $dbu)}]
  set deepest 0
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry x cell
    set width [[$cell getMaster] getWidth]
    set depth 0
    set placed 0
    foreach row_entry $rows {
      lassign $row_entry distance y row
      incr depth
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set left [expr {max($origin + round(($x - $width / 2 - $origin) / double($site)) * $site, $frontier($y))}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $obstacles($y) {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            set left [expr {$origin + int(ceil(([lindex $span 1] - $origin) / double($site))) * $site}]
            set moved 1
          }
        }
      }
      if {$left + $width > [[$row getBBox] xMax] || $left - ($x - $width / 2) > $reach} continue
      $cell setOrient [$row getOrient]
      $cell setLocation $left $y
      $cell setPlacementStatus FIRM
      set frontier($y) [expr {$left + $width}]
      set placed 1
      set deepest [expr {max($deepest, $depth)}]
      break
    }
    if {!$placed} {
      error "no room for [$cell getName] in the rows between $low and $high"
    }
  }
  return $deepest
}
