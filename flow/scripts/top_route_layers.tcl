set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M6 0.25

# The read-data spine runs straight over the slice column on M7 and needs little room to detour, while the kit's
# derate of a quarter would leave fewer tracks there than spine bits. The router rounds each gcell's 8.9 M7
# tracks down after the derate, so even 5% costs a whole track and the column is not derated at all. The strip
# and the east gap are brought back to the stock quarter by region, since a region can only take away.
set_global_routing_layer_adjustment M7 $column_adjustment_m7
set restore [expr {1 - 0.75 / (1 - $column_adjustment_m7)}]
set_global_routing_region_adjustment [list 0 0 $slice_x $die_height] -layer M7 -adjustment $restore
set_global_routing_region_adjustment [list [expr {$slice_x + $slice_width}] 0 $die_width $die_height] \
  -layer M7 -adjustment $restore

# The slice's west edge carries 1,282 pins on M4 and M6, about 15 to a gcell row, where the two layers hold 20
# tracks and only 14 after the stock derate of a quarter and the router's rounding. Both layers are derated by
# a tenth instead, which leaves 18. A region adjustment cannot give back only the band beside the slices,
# because where a power strap has already taken a gcell's tracks the router raises them again to the region's
# figure (GRT-0113 and GRT-0114 with -verbose).
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# vertical layers beside the column
# Beside the column the router's first, two-dimensional stage counts M3, M5 and M7 as vertical room, and over a
# slice only M7, so the spine bits nearest either edge took a short detour on M3 beside the slice instead of
# their M7 track (run 40: 421 segments, about 10 um deep on the west side). M3 and M5 are closed to it at the
# slices' heights in a band as wide as the request band and half a grid unit more, and over the east gap. The
# request branches cross the band on M4 and M6, and their taps stand west of it on their trunks. Each box
# reaches one gcell into the column to take in the gcell that holds the slice's edge.
set band_west [expr {$request_band + $slice_grid / 2}]
set dbu_route [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "vmu_slice"} continue
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu_route)}]
  set top [expr {[$box yMax] / double($dbu_route)}]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment [list [expr {$slice_x - $band_west}] $bottom [expr {$slice_x + 0.6}] $top] \
      -layer $layer -adjustment 1.0
    set_global_routing_region_adjustment [list [expr {$slice_x + $slice_width - 0.6}] $bottom $die_width $top] \
      -layer $layer -adjustment 1.0
  }
}

# M6 cover over the slices
# The slice abstract leaves its M6 open (views.tcl), so the top closes M6 over each slice itself and leaves a
# window on the track of every M6 signal pin on the east and west edges. The router takes the cover as wide
# metal, which M6's spacing table keeps 0.072 um away, so a window is that much wider than its pin on either side
# and the body of the cover stops that far inside the pin's inner end. With 0.032 um there, the first route kept
# 982 M6 spacing violations (run 20). The side strips reach past the slice's edges by the given keep-out, and the
# body leaves the given inset open along the north and south edges.
proc cover_slices_m6 {block keep_out inset} {
  set m6 [[$block getTech] findLayer M6]
  set dbu [$block getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set spacing [expr {round(0.072 * $dbu)}]
  set keep_out [expr {round($keep_out * $dbu)}]
  set inset [expr {round($inset * $dbu)}]
  set covered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vmu_slice"} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x0 y0
    set windows {}
    set west [$box xMin]
    set east [$box xMax]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $m6} continue
          set left [expr {$x0 + [$shape xMin]}]
          set right [expr {$x0 + [$shape xMax]}]
          if {$left == [$box xMin]} {
            set west [expr {max($west, $right + $spacing)}]
          } elseif {$right == [$box xMax]} {
            set east [expr {min($east, $left - $spacing)}]
          } else {
            continue
          }
          lappend windows [list [expr {$y0 + [$shape yMin] - $spacing}] \
            [expr {$y0 + [$shape yMax] + $spacing}] $left $right]
        }
      }
    }
    odb::dbObstruction_create $block $m6 $west [expr {[$box yMin] + $inset}] $east [expr {[$box yMax] - $inset}]
    foreach {left right} [list [expr {[$box xMin] - $keep_out}] $west $east [expr {[$box xMax] + $keep_out}]] {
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
    incr covered
  }
  if {$covered != 8} {
    error "M6 cover: $covered slices covered, 8 expected"
  }
}

# Past a slice's east and west edges the detailed router can place no M6 of another net within 0.099 um, which is
# the 0.072 um that it keeps from the cover and half of a VIA67's 0.054 um M6 pad. The global router closes an M6
# edge between two of its 0.57 um cells only where a blockage reaches into both, so the side strips reach one
# cell beyond that distance. With the strips inside the slice (run 32), it dropped read-data nets from M7 to M6 in
# the cell column over the slices' east edges, where the detailed router found no legal place for the via.
set slice_keep_out [expr {0.072 + 0.027 + 0.57}]

# spine segments whose guides hold no M7, which the report lists by name
proc report_spine_layers {block file} {
  set m7 [[$block getTech] findLayer M7]
  set segments 0
  set off {}
  foreach net [$block getNets] {
    if {![string match rd_spine_* [$net getName]]} continue
    incr segments
    set on_m7 0
    foreach guide [$net getGuides] {
      if {[$guide getLayer] eq $m7} {
        set on_m7 1
        break
      }
    }
    if {!$on_m7} {
      lappend off [$net getName]
    }
  }
  if {$segments == 0} {
    error "spine layers: no rd_spine_* nets"
  }
  set channel [open $file w]
  puts $channel "spine segments $segments, without an M7 guide [llength $off]"
  foreach name $off {
    puts $channel $name
  }
  close $channel
  puts "spine segments $segments, without an M7 guide [llength $off]"
}
