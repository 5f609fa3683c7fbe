# Places cells, given as {x inst} with x in database units, in the rows that lie wholly between low and high,
# each as close to its x as the cells already placed there allow, trying the rows from the one nearest start.
# The cells end up fixed. Returns the number of rows that the deepest cell needed.
proc place_in_rows {wanted low high start} {
  global block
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
    set used([lindex $entry 1]) {}
  }
  foreach other [$block getInsts] {
    if {![$other isPlaced]} continue
    set box [$other getBBox]
    if {[$box yMax] <= $low || [$box yMin] >= $high} continue
    foreach entry $rows {
      set y [lindex $entry 1]
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        lappend used($y) [list [$box xMin] [$box xMax]]
      }
    }
  }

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
      set left [expr {$origin + round(($x - $width / 2 - $origin) / double($site)) * $site}]
      set right [expr {$left + $width}]
      if {$left < $origin || $right > [[$row getBBox] xMax]} continue
      set clear 1
      foreach span $used($y) {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      $cell setOrient [$row getOrient]
      $cell setLocation $left $y
      $cell setPlacementStatus FIRM
      lappend used($y) [list $left $right]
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
