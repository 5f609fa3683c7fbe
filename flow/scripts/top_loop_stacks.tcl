# Rail stacks under the M7 columns in the arbitration loop's square
# The grid joins every M2 rail to each M7 column that crosses it by a stack of vias (V2 to V6) with pads on M3,
# M5 and M6 (top_grid.tcl). A column's two straps and their stacks, one every 0.27 um along the column, leave no
# M3 track free over a band 0.8 um wide. In the arbitration loop's square the placement is densest (up to 86% of
# the rows beside the column at x 135.4 um), and the cells there reach their pins only on M2 across that band.
# Run 46's detailed route kept 358 of its 368 markers after iteration 8 in 3 by 11 um at that column, and its
# earlier markers lay along the columns at x 115.2 and 135.4 and the M5 straps beside them (run record 46).
# Inside the square the M7 columns stand over the rails without stacks: the rails there take their supply from the
# M5 straps, every 10.08 um, through the M2 to M5 stacks as everywhere else, and the columns keep their vias onto
# the M6 straps. The rails' feeds there stand 10.08 um apart in place of 5.04 um. At 28 ohm per um of rail (M1 and
# M2 in parallel, the platform's values) and about 6 uA per um of rail (run 31's top logic power over its cell
# area, doubled as a margin), a rail's drop midway between feeds rises from about 0.5 to 2.1 mV; sign-off's ir check
# judges the whole grid.
proc loop_square {block} {
  set x0 {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} continue
    if {![string match u_replay.* $name] && ![string match u_issue.grant_* $name]} continue
    set box [$inst getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {$x0 eq {}} {
    error "loop stacks: no arbitration loop register found"
  }
  return [list $x0 $y0 $x1 $y1]
}

proc remove_loop_stacks {block} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [loop_square $block] sx0 sy0 sx1 sy1
  set tech [$block getTech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set pads [lmap name {M3 M4 M5 M6} {$tech findLayer $name}]
  set stack_bottoms [lmap name {M2 M3 M4 M5} {$tech findLayer $name}]
  set vias 0
  set fills 0
  set columns 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      # the net's M7 straps that cross the square, and its M6 straps
      set spans {}
      set straps_m6 {}
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[$box getTechLayer] eq $m7 && [$box getWireShapeType] eq "STRIPE"
            && [$box xMax] > $sx0 && [$box xMin] < $sx1 && [$box yMax] > $sy0 && [$box yMin] < $sy1} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
        if {[$box getTechLayer] eq $m6 && [$box getWireShapeType] eq "STRIPE"} {
          lappend straps_m6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      incr columns [llength $spans]
      if {![llength $spans]} continue
      set doomed {}
      foreach box [$swire getWires] {
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cy < $sy0 || $cy > $sy1} continue
        set under 0
        foreach span $spans {
          if {$cx >= [lindex $span 0] && $cx <= [lindex $span 1]} {
            set under 1
            break
          }
        }
        if {!$under} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} continue
          set bottom [$via getBottomLayer]
          if {$bottom in $stack_bottoms} {
            lappend doomed $box
            incr vias
          } elseif {$bottom eq $m6} {
            # a column's via onto an M6 strap stays
            set on_strap 0
            foreach strap $straps_m6 {
              lassign $strap x0 y0 x1 y1
              if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                set on_strap 1
                break
              }
            }
            if {!$on_strap} {
              lappend doomed $box
              incr vias
            }
          }
        } elseif {[$box getWireShapeType] eq "DRCFILL" && [$box getTechLayer] in $pads} {
          lappend doomed $box
          incr fills
        }
      }
      foreach box $doomed {
        odb::dbSBox_destroy $box
      }
    }
  }
  if {!$vias} {
    error "loop stacks: no rail stack found under an M7 column in the loop's square"
  }
  puts [format "loop stacks: square %.1f %.1f to %.1f %.1f um, %d M7 straps, %d vias and %d pads taken out" \
    [expr {$sx0 / double($dbu)}] [expr {$sy0 / double($dbu)}] [expr {$sx1 / double($dbu)}] \
    [expr {$sy1 / double($dbu)}] $columns $vias $fills]
}
