add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, strip straps, M7 columns, M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 straps stop short of the slice column, so that the channels carry rails only.
set pair_m5 [expr {2 * [dict get $strap_m5 width] + [dict get $strap_m5 spacing]}]
set straps_m5 [expr {int(($slice_x - [lindex $macro_halo 0] - [expr {[$core xMin] / double($dbu)}] \
  - [dict get $strap_m5 offset] - $pair_m5) / [dict get $strap_m5 pitch]) + 1}]
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset] -number_of_straps $straps_m5
foreach {layer strap} [list M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The M7 columns cross every slice's M6 supply pins.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells vmu_slice -orient R0 \
  -halo $grid_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# The slice abstract leaves its M6 open, so the top blocks M6 over every slice once the grid has landed on the
# slice pins. The blockage stays inside the slice's core margin, clear of the side and south pins.
set m6 [[[ord::get_db] getTech] findLayer M6]
set inset [expr {round($core_margin * $dbu)}]
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  odb::dbObstruction_create $block $m6 [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
}

# The kit gives M8 and M9 no resistance, which the grid analysis needs.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 0.01 -capacitance 0.147
}

# Every M6 pin rect of every slice must carry a via from an M7 column.
set slice_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach entry $slices {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x0 y0
    set bare 0
    set count 0
    set rects 0
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        incr rects
        set hits 0
        foreach point $vias {
          lassign $point x y
          if {$x >= $x0 + [$shape xMin] && $x <= $x0 + [$shape xMax] && $y >= $y0 + [$shape yMin] && $y <= $y0 + [$shape yMax]} {
            incr hits
          }
        }
        incr count $hits
        if {$hits == 0} {
          incr bare
        }
      }
    }
    puts "grid: [$inst getName] $net_name $count vias on its $rects M6 pin rects, $bare rects without"
    if {$bare > 0} {
      error "[$inst getName] has $bare $net_name pin rects off the grid"
    }
    incr slice_vias $count
  }
}

# M7 columns for the global router
# A signal wire on M7 keeps 0.072 um from a strap wider than 0.033 um (the kit's spacing table), so its centre
# stands at least 0.088 um from the strap's edge, and the 0.224 um between a column's two straps holds one track
# at most. The global router counted more tracks beside and between the straps than that, and on run 25's route
# pairs of read-data nets shared a track at a column's edge along a whole slice, 26 M7 shorts that four
# iterations did not clear (run record 25). Each column is therefore covered, for the global router only, by an
# M7 blockage that spans both straps and reaches 0.088 um past their outer edges. The detailed router takes a
# blockage as wide metal and would keep its own spacing from the blockage as well, so the detailed-route stage
# removes these blockages first (top_detail.tcl).
set m7 [[[ord::get_db] getTech] findLayer M7]
set reach [expr {round(0.088 * $dbu)}]
set join [expr {round(0.3 * $dbu)}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set columns {}
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap x0 y0 x1 y1
  if {[llength $columns] && $x0 - [lindex $columns end 2] <= $join} {
    lassign [lindex $columns end] c0 b0 c1 b1
    lset columns end [list $c0 [expr {min($b0, $y0)}] [expr {max($c1, $x1)}] [expr {max($b1, $y1)}]]
  } else {
    lappend columns $strap
  }
}
foreach column $columns {
  lassign $column x0 y0 x1 y1
  odb::dbObstruction_create $block $m7 [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1
}
puts "grid: [llength $straps] M7 straps in [llength $columns] columns blocked for the global router"
if {![llength $columns]} {
  error "grid: no M7 straps found"
}
