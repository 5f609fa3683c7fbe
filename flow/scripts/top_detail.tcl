set checkpoint 5_global
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl

# M6 over the slices for the detailed router
# The global router's cover reaches past the slices' sides and leaves their north and south margins open. The
# detailed router, which keeps its own spacing, gets the cover over the whole slice and no further.
# The M7 column blockages are for the global router only (top_grid.tcl) and go as well.
set removed_m7 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed_m7
  }
}
puts "detail: $removed_m7 M7 column blockages removed"
cover_slices_m6 $block 0 0

# rail stacks out of the arbitration loop's square (top_loop_stacks.tcl)
source flow/scripts/top_loop_stacks.tcl
remove_loop_stacks $block

# pin access at the slices' sides
# No VIA67 clears the cover within 0.099 um of a slice's east or west edge. The global router can still bring a
# net down from M7 to a side pin in the cell column over that edge, since a via stack inside one cell uses no M6
# edge (run 32: net538 onto u_slice_2/lane_data[851] on M4). Where a net's M7 guide meets one of its M4 to M6
# guides over a slice within that band, each of its guides in the band gets a copy that reaches one cell past
# the column holding the limit, so that the detailed router can make the drop outside the slice.
set cell [lindex [[$block getGCellGrid] getGridX] 1]
set clear [expr {round(0.099 * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vmu_slice"} continue
  set box [$inst getBBox]
  set west [expr {[$box xMin] - $clear}]
  set east [expr {[$box xMax] + $clear}]
  lappend bands [list $west [$box yMin] [expr {[$box xMin] + $margin}] [$box yMax] west \
    [expr {($west / $cell - 1) * $cell}]]
  lappend bands [list [expr {[$box xMax] - $margin}] [$box yMin] $east [$box yMax] east \
    [expr {($east / $cell + 2) * $cell}]]
}
set spans [lsort -unique [lmap band $bands {list [lindex $band 0] [lindex $band 2]}]]
set drops 0
set widened 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach span $spans {
      if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
        lappend guides $guide
        break
      }
    }
  }
  if {![llength $guides]} continue
  foreach band $bands {
    lassign $band x0 y0 x1 y1 side reach
    set inside {}
    set upper {}
    set lower {}
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      lappend inside $guide
      switch -regexp [[$guide getLayer] getName] {
        {^M7$} {lappend upper $box}
        {^M[4-6]$} {lappend lower $box}
      }
    }
    set drop 0
    foreach a $upper {
      foreach b $lower {
        set bottom [expr {max([$a yMin], [$b yMin])}]
        set top [expr {min([$a yMax], [$b yMax])}]
        if {max([$a xMin], [$b xMin], $x0) < min([$a xMax], [$b xMax], $x1) && $bottom >= $y0 && $top <= $y1
            && $bottom < $top} {
          set drop 1
        }
      }
    }
    if {!$drop} continue
    foreach guide $inside {
      set box [$guide getBox]
      set wide [odb::Rect]
      if {$side eq "west"} {
        $wide init [expr {min([$box xMin], $reach)}] [$box yMin] [$box xMax] [$box yMax]
      } else {
        $wide init [$box xMin] [$box yMin] [expr {max([$box xMax], $reach)}] [$box yMax]
      }
      odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $wide [$guide isCongested]
      incr widened
    }
    incr drops
  }
}
puts "detail: $drops drops from M7 over a slice edge, $widened guides widened"

# detailed route
# The router held 36.7 to 38.5 GB at four threads through its first three iterations on the top, and the
# out-of-memory killer stopped it at 49 GB in the fourth (run record 23); run 25's fourth iteration held 37.4 GB
# and the session peaked at 39.1 GB, with a swap file on the machine as a guard. A second session on run 25's
# route began with track assignment over every wire and had not ended its first iteration after 80 minutes (run
# record 25), so this session routes on to the end, at most 21 iterations (-droute_end_iter counts from 0). The
# second session (top_detail_more.tcl) only gives nets still shorted on M7 room to detour.
# The session's log is written in blocks, and run 26's route showed nothing of its iterations for over three hours,
# so the router writes its violation report after every iteration as well, for the run's progress.
source flow/scripts/rail_vias.tcl
set rail_vias [remove_rail_vias $block]
detailed_route -droute_end_iter 20 -output_drc $reports/5_route_first_drc.rpt -drc_report_iter_step 1 -verbose 1
restore_rail_vias $rail_vias
write_db $build/5_route_first.odb
