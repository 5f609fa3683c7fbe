# M6 straps over the slices
# pdngen draws the core grid's M6 straps across the slice column, since the slice abstract leaves its M6 open
# (views.tcl) and the top blocks M6 over the slices only after the grid has landed (top_grid.tcl). Inside a slice
# those straps lie over the slice's own M6 wires, and east of it they cross the slice's side pins: the cause of
# run 27's M6 spacing and bend markers at y 313.1 to 313.4 um. The slices take their supply from the M7 columns
# through their own M6 pins, so every core-grid M6 strap that reaches into a slice goes whole, with every via
# that lands on it; the vias on the slice pins stay.
proc trim_slice_straps {block} {
  set m6 [[$block getTech] findLayer M6]
  set bodies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vmu_slice"} {
      set box [$inst getBBox]
      lappend bodies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $bodies] != 8} {
    error "grid trim: [llength $bodies] slices found, 8 expected"
  }
  set straps 0
  set vias 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set cut {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6} continue
        foreach body $bodies {
          lassign $body x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend cut [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
          }
        }
      }
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6" && [[$via getTopLayer] getName] ne "M6"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach strap $cut {
          lassign $strap - x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            odb::dbSBox_destroy $box
            incr vias
            break
          }
        }
      }
      foreach strap $cut {
        odb::dbSBox_destroy [lindex $strap 0]
        incr straps
      }
    }
  }
  puts "grid trim: $straps M6 straps over the slices removed, with $vias vias on them"
  if {$straps == 0} {
    error "grid trim: no M6 strap over a slice found"
  }
  return $straps
}
