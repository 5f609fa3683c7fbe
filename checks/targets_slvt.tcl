source checks/flat_libraries.tcl
set failures 0

proc result {ok item text} {
  global failures
  puts "targets: [expr {$ok ? "PASS" : "FAIL"}] $item $text"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts "targets: [expr {$failures ? "$failures failed" : "all passed"}]"
  exit [expr {$failures > 0}]
}

foreach file [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST)] {
  if {![file readable $file]} {
    result 0 input "$file is missing"
  }
}
if {$failures} {
  finish
}

foreach file $liberty(slow) {
  read_liberty $file
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design paca_vmu

# cells by level and flavour
# Tap cells are physical only and the SRAMs are macros, so neither counts as a cell here.
set slvt_limit 32.0
set counts [dict create]
set unread {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set name [get_property $cell ref_name]
  if {[string match TAPCELL_* $name] || $name in $macros} continue
  if {![llength [get_lib_cells -quiet */$name]] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    lappend unread $name
    continue
  }
  set level top
  regexp {^(u_slice_\d+)/} [get_full_name $cell] -> level
  foreach key [list $level block] {
    dict incr counts $key,cells
    dict incr counts $key,slvt [expr {$tag eq "SL"}]
  }
}
set unread [lsort -unique $unread]
set names [expr {[llength $unread] ? " ([join $unread {, }])" : ""}]
result [expr {![llength $unread]}] cells "[llength $unread] cell types of no known flavour$names"

set levels [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
set slices [lsort [lsearch -all -inline $levels u_slice_*]]
if {[llength $slices] != 8} {
  result 0 slices "[llength $slices] slices in the netlist, the block has 8"
}
foreach level [list top {*}$slices block] {
  if {![dict exists $counts $level,cells]} {
    result 0 slvt "$level: no cells"
    continue
  }
  set cells [dict get $counts $level,cells]
  set slvt [dict get $counts $level,slvt]
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= $slvt_limit}] slvt [format "%s: %d SLVT of %d cells, %.1f%%, limit %.0f%%" \
    $level $slvt $cells $share $slvt_limit]
}

finish
