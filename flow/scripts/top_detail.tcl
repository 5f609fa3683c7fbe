set checkpoint 5_global
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl

# M6 over the slices for the detailed router
# The global router needs M6 open in each slice's 0.54 um margin to reach the side pins, but the slice routes
# signals there on M6 too. Before detailed routing the margin blockage is replaced by one over the whole slice
# that leaves a window on each M6 pin's track, so that only the pin itself can be reached. The router takes a
# blockage as wide metal, which M6's spacing table keeps 0.072 um away, so the windows reach that far beyond the
# pin on each side and past its inner end. With 0.032 um there, the first route kept 982 M6 spacing violations
# (run 20).
# The M7 column blockages are for the global router only (top_grid.tcl) and go as well.
set m6 [[[ord::get_db] getTech] findLayer M6]
set removed_m7 0
foreach obstruction [$block getObstructions] {
  set layer [[[$obstruction getBBox] getTechLayer] getName]
  if {$layer eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  } elseif {$layer eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed_m7
  }
}
puts "detail: $removed_m7 M7 column blockages removed"
set wide_spacing [expr {round(0.072 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vmu_slice"} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x0 y0
  set windows {}
  set west [$box xMin]
  set east [$box xMax]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m6} continue
        set left [expr {$x0 + [$shape xMin]}]
        set right [expr {$x0 + [$shape xMax]}]
        if {$left == [$box xMin]} {
          set west [expr {max($west, $right + $wide_spacing)}]
        } elseif {$right == [$box xMax]} {
          set east [expr {min($east, $left - $wide_spacing)}]
        } else {
          continue
        }
        lappend windows [list [expr {$y0 + [$shape yMin] - $wide_spacing}] \
          [expr {$y0 + [$shape yMax] + $wide_spacing}] $left $right]
      }
    }
  }
  odb::dbObstruction_create $block $m6 $west [$box yMin] $east [$box yMax]
  foreach {side left right} [list west [$box xMin] $west east $east [$box xMax]] {
    set low [$box yMin]
    foreach window [lsort -integer -index 0 $windows] {
      lassign $window bottom top pin_left pin_right
      if {$pin_right <= $left || $pin_left >= $right} continue
      if {$bottom > $low} {
        odb::dbObstruction_create $block $m6 $left $low $right $bottom
      }
      set low [expr {max($low, $top)}]
    }
    if {$low < [$box yMax]} {
      odb::dbObstruction_create $block $m6 $left $low $right [$box yMax]
    }
  }
}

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
