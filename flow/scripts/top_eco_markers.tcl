# The top's ECO route: nets that the detailed route left against an obstruction. Sourced by top_eco_route.tcl.
# Nets that the route left in a marker against an obstruction, such as the cover that the top puts over a slice's
# M6 (top_route_layers.tcl), lose their wires, and their guides get copies widened by four global-route cells on
# either side, as the second routing session does for M7 shorts (top_detail_more.tcl), so that the ECO's router
# routes them again with room for the drop outside the slice. The report is the router's, as it writes it.
# Returns the count of nets.
proc reroute_obstruction_markers {block report} {
  if {![file exists $report]} {
    error "eco: $report: no router report"
  }
  set dbu [$block getDbUnitsPerMicron]
  set widen [expr {4 * [lindex [[$block getGCellGrid] getGridX] 1]}]
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set names [dict create]
  foreach line $lines {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources] || ![string match *obstruction:* $sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
  }
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: net $name of $report is not in the database"
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set wide [odb::Rect]
      $wide init [expr {[$box xMin] - $widen}] [$box yMin] [expr {[$box xMax] + $widen}] [$box yMax]
      odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $wide [$guide isCongested]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $names]
}
