# The top flops form sixteen chains by location. Sorted from north to south, they are cut into sixteen equal
# runs, so chains 2p and 2p+1 take the runs nearest slice p. Each run snakes through columns from the west
# edge, where its scan input enters, and then feeds its slice's own chain, which ends on scan_out.
set column_width 5.0
set flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_master} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set flops [lsort -real -decreasing -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set ordered {}
  foreach entry $members {
    lassign $entry inst x y
    set column [expr {int($x / $column_width)}]
    set y [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $inst $column $y]
  }
  set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]

  set slice [$block findInst "u_slice_[expr {$chain / 2}]"]
  set slice_input [$slice findITerm "scan_in\[[expr {$chain % 2}]\]"]
  $slice_input disconnect
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $slice_input connect $net
  lassign [lindex $members 0] first x_first y_first
  lassign [lindex $members end] last x_last y_last
  puts [format "scan chain %d: %d flops from y %.1f to %.1f, then [$slice getName]" $chain [llength $ordered] $y_first $y_last]
}
