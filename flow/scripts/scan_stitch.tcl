# Chains are stitched by location: chain 0 takes the northern half of the scan flops and chain 1 the
# southern, and each snakes through columns from the west edge, where scan_in enters, to scan_out on the east.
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

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL, so its tie cell goes once no port is left on it. A port buffer stays, and
  # its input moves onto the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set driver [$tied getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  set loads [$tied getITerms]
  if {[llength [$tied getBTerms]] == 0 && [llength $loads] == 1} {
    set tie [[lindex $loads 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  puts "scan chain $chain: [llength $ordered] flops"
}
