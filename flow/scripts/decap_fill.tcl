# Decap cells in the long empty stretches of the rows, placed before the filler cells on a routed database.
#
# The strip west of the slice column is mostly empty, and filled with the 0.054 and 0.108 um filler cells alone
# it took 4,137,038 of them (run record 29): the final database came to 1.1 GB, and the sign-off command, which
# sizes each step's memory by that database, ran its OpenROAD steps one at a time. The platform's decap cells
# are up to 1.188 um wide and carry no Liberty view, like the fillers.
#
# The sign-off command's layout guide warns that decap cells added after routing can break spacing to wires:
# their M1 obstructions reach to 0.04 um of their edges, where a filler has none. The top routes no signal on
# M1 (its signal layers start at M2), so the only M1 beside a row's empty stretch is a cell's own pins and the
# router's vias and patches on them. The decaps therefore stand only in stretches of a row that are empty over
# at least the margin on both sides (cells, blocks and the row's ends alike), and the fillers take the margins.
#
# fill_decaps block masters margin_um: masters from widest to narrowest; returns the number of cells placed.
proc fill_decaps {block masters margin_um} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set widths {}
  foreach master $masters {
    lappend widths [$master getWidth]
  }

  # rows by their origin's y
  set row_height 0
  set rows_at [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend rows_at [$box yMin] $row
  }
  if {![dict size $rows_at]} {
    error "decap fill: the block has no rows"
  }

  # each row's occupied intervals, from every placed instance that overlaps it
  # rows stand on one pitch from the lowest
  set ys [lsort -integer [dict keys $rows_at]]
  set y0 [lindex $ys 0]
  foreach y $ys {
    if {($y - $y0) % $row_height} {
      error "decap fill: the row at $y is off the rows' pitch of $row_height"
    }
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      error "decap fill: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set ylo [$box yMin]
    set yhi [$box yMax]
    set k [expr {max(0, ($ylo - $y0) / $row_height)}]
    for {set y [expr {$y0 + $k * $row_height}]} {$y < $yhi} {incr y $row_height} {
      if {$y + $row_height > $ylo && [dict exists $rows_at $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set count 0
  dict for {y rows} $rows_at {
    set spans {}
    if {[dict exists $taken $y]} {
      set spans [lsort -integer -index 0 [dict get $taken $y]]
    }
    foreach row $rows {
      set box [$row getBBox]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set site [[$row getSite] getWidth]
      set orient [$row getOrient]
      # gaps between the occupied spans inside this row segment, the row's ends counted as occupied
      set cursor $x0
      set gaps {}
      foreach span $spans {
        lassign $span lo hi
        if {$hi <= $x0 || $lo >= $x1} continue
        if {$lo > $cursor} {
          lappend gaps [list $cursor $lo]
        }
        if {$hi > $cursor} {
          set cursor $hi
        }
      }
      if {$cursor < $x1} {
        lappend gaps [list $cursor $x1]
      }
      foreach gap $gaps {
        lassign $gap lo hi
        # the stretch inside the margins, on the row's site grid
        set start [expr {$x0 + $site * int(ceil(double($lo + $margin - $x0) / $site))}]
        set end [expr {$x0 + $site * int(floor(double($hi - $margin - $x0) / $site))}]
        set x $start
        foreach master $masters width $widths {
          while {$x + $width <= $end} {
            set inst [odb::dbInst_create $block $master DECAP_FILL_${count}]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr count
            incr x $width
          }
        }
      }
    }
  }
  return $count
}
