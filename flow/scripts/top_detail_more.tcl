# detailed route, second session
# The second session reads the first session's route (top_detail.tcl) and runs the router on from it, after the
# read-data nets shorted beside the M7 power columns have been given room to detour.
# The slices' rd_bus pins stand on M5 at a 0.048 um pitch along each slice's south edge, so about 15 of them lie
# under every M7 power column. The global router's cells are 0.57 um wide, and each such net's M7 guide over a
# slice is the one cell column above its pin, which the column's two straps cover but for 0.224 um. The detailed
# router kept 26 M7 shorts there after four iterations, each one along a whole slice, where two read-data nets
# share the track at a strap's edge (run record 25). Each net that the router's report names in an M7 short
# gets copies of its guides widened by four cells on either side and loses its wires, and the router runs again
# on the first session's route. Whether a new routing session keeps the wires that it reads was not established:
# run 25's trial of such a session began with track assignment over all wires, as a first route does, and was
# stopped after 80 minutes without having reported its first iteration.
set checkpoint 5_route_first
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl
source flow/scripts/stage_reports.tcl

set widen [expr {round(4 * 0.57 * $dbu)}]

# nets in M7 shorts, from the router's report
set report $reports/5_route_first_drc.rpt
if {![file exists $report]} {
  error "$report: no router report"
}
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set shorted [dict create]
set type {}
set sources {}
foreach line $lines {
  if {[regexp {^violation type: (.*)$} $line -> type]} continue
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
  if {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
    if {$type eq "Short" && $layer eq "M7"} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
          dict set shorted $name 1
        }
      }
    }
  }
}
puts "detour: [dict size $shorted] nets in M7 shorts"

set guides 0
foreach name [dict keys $shorted] {
  # the report writes a bus bit's brackets escaped, as the database names the net
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "detour: net $name of the router's report is not in the database"
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set wide [odb::Rect]
    $wide init [expr {[$box xMin] - $widen}] [$box yMin] [expr {[$box xMax] + $widen}] [$box yMax]
    odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $wide [$guide isCongested]
    incr guides
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "detour: $guides widened guides"

if {[dict size $shorted]} {
  source flow/scripts/rail_vias.tcl
  set rail_vias [remove_rail_vias $block]
  detailed_route -droute_end_iter 20 -output_drc $reports/5_route_drc.rpt -verbose 1
  restore_rail_vias $rail_vias
} else {
  file copy -force $report $reports/5_route_drc.rpt
}
check_antennas -report_file $reports/5_route_antennas.txt
estimate_parasitics -global_routing
report_clock_tree 5_route

write_db $build/5_route.odb
