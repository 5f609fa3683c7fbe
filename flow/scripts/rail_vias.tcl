# The grid joins each M1 rail to the M2 rail on it by one via array along the whole rail, 13.6 million V1 cuts
# on the top, and the detailed router's memory grows with them (run record 38). The arrays are taken out while
# the router runs and put back unchanged after it. The router cannot miss a V1 spacing to them, because a signal
# cut lies inside its M2 pad and a rail cut inside the M2 rail, which the router still sees, and the M2 spacing
# that it keeps to the rail equals the V1 spacing (0.018 um).
proc remove_rail_vias {block} {
  set m1 [[$block getTech] findLayer M1]
  set removed {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $m1} continue
        lappend removed [list $swire $via {*}[$box getViaXY] [$box getWireShapeType]]
        odb::dbSBox_destroy $box
      }
    }
  }
  if {![llength $removed]} {
    error "rail vias: no M1 to M2 via array on VDD or VSS"
  }
  puts "rail vias: [llength $removed] M1 to M2 arrays taken out for the router"
  return $removed
}

proc restore_rail_vias {removed} {
  foreach entry $removed {
    lassign $entry swire via x y type
    odb::dbSBox_create $swire $via $x $y $type
  }
  puts "rail vias: [llength $removed] M1 to M2 arrays put back"
}
