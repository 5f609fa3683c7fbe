# request bus trunks
# Each request bit gets a vertical trunk of its own in the trunk band of the strip west of the slices, and one
# tap buffer on that trunk beside each slice's pin. Left to the Steiner trees, all 1,232 trunks would run along
# the slices' west edges, where the taps cannot fan in (runs 09 to 12). The trunks are spread over the band in
# the pins' north-to-south order with a stride of nine, so that neighbouring pins' buffers stand a buffer width
# apart.
set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
set stride 9

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vmu_slice" && [regexp {(\d+)$} [$inst getName] -> number]} {
    lappend slices [list $number $inst]
  }
}
set slices [lsort -integer -index 0 $slices]

# request nets, in the order of their pins on a slice's west edge
set first_slice [lindex $slices 0 1]
set pins {}
foreach pin [$first_slice getITerms] {
  set name [[$pin getMTerm] getName]
  if {![string match lane_* $name]} continue
  lassign [$pin getAvgXY] found x y
  lappend pins [list $name $y]
}
set pins [lsort -real -decreasing -index 1 $pins]
set count [llength $pins]
if {$count != 1232} {
  error "request taps: $count lane pins on [$first_slice getName], expected 1232"
}

set request_taps {}
set index 0
foreach entry $pins {
  set name [lindex $entry 0]
  set trunk [expr {$trunk_band_east - $trunk_band_width * (($index * $stride) % $count + 0.5) / $count}]
  foreach slice $slices {
    set inst [lindex $slice 1]
    set pin [$inst findITerm $name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "request taps: [$inst getName]/$name is not connected"
    }
    lassign [$pin getAvgXY] found x y
    set tap [odb::dbInst_create $block $tap_master request_tap_[lindex $slice 0]_$index]
    set branch [odb::dbNet_create $block request_branch_[lindex $slice 0]_$index]
    $pin disconnect
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $branch
    $pin connect $branch
    $tap setLocation [expr {round($trunk * $dbu) - [$tap_master getWidth] / 2}] \
      [expr {$y - [$tap_master getHeight] / 2}]
    $tap setPlacementStatus PLACED
    lappend request_taps $tap
  }
  incr index
}
puts "request taps: [llength $request_taps] buffers on $count trunks between x [format %.2f [expr {$trunk_band_east - $trunk_band_width}]] and [format %.2f $trunk_band_east] um"
