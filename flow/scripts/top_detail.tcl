set checkpoint 5_global
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl

# M6 over the slices for the detailed router
# The global router needs M6 open in each slice's 0.54 um margin to reach the side pins, but the slice routes
# signals there on M6 too. Before detailed routing the margin blockage is replaced by one over the whole slice
# that leaves a window on each M6 pin's track, as wide as the pin, so that only the pin itself can be reached.
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set clearance [expr {round(0.048 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vmu_slice"} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x0 y0
  set windows {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m6} continue
        set centre [expr {$y0 + ([$shape yMin] + [$shape yMax]) / 2}]
        lappend windows [list [expr {$centre - $clearance}] [expr {$centre + $clearance}] \
          [expr {$x0 + [$shape xMin]}] [expr {$x0 + [$shape xMax]}]]
      }
    }
  }
  set west [expr {[$box xMin] + round(0.216 * $dbu)}]
  set east [expr {[$box xMax] - round(0.216 * $dbu)}]
  odb::dbObstruction_create $block $m6 $west [$box yMin] $east [$box yMax]
  foreach {side left right} [list west [$box xMin] $west east $east [$box xMax]] {
    set low [$box yMin]
    foreach window [lsort -integer -index 0 $windows] {
      lassign $window bottom top pin_left pin_right
      if {$pin_right <= $left || $pin_left >= $right} continue
      if {$bottom > $low} {
        odb::dbObstruction_create $block $m6 $left $low $right $bottom
      }
      set low $top
    }
    if {$low < [$box yMax]} {
      odb::dbObstruction_create $block $m6 $left $low $right [$box yMax]
    }
  }
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antennas.txt
estimate_parasitics -global_routing
report_clock_tree 5_route

write_db $build/5_route.odb
