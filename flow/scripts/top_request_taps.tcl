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
set trunk_master [$db findMaster $trunk_cell]
set trunk_cells {}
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
    set taps([lindex $slice 0]) $tap
  }

  # The trunk's driver stands at mid-height, and a repeater on each half drives the two slices furthest out.
  set driver [odb::dbInst_create $block $trunk_master request_driver_$index]
  set segment [odb::dbNet_create $block request_trunk_$index]
  foreach number {0 1 2 3 4 5 6 7} {
    [$taps($number) findITerm A] disconnect
  }
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $segment
  foreach number {2 3 4 5} {
    [$taps($number) findITerm A] connect $segment
  }
  set x [expr {round($trunk * $dbu)}]
  lappend trunk_wanted(middle) [list $x $driver]
  foreach {side near far} {north 2 {0 1} south 5 {6 7}} {
    set repeater [odb::dbInst_create $block $trunk_master request_repeater_${index}_$side]
    set outer [odb::dbNet_create $block request_trunk_${index}_$side]
    [$repeater findITerm A] connect $segment
    [$repeater findITerm Y] connect $outer
    foreach number $far {
      [$taps($number) findITerm A] connect $outer
    }
    $outer setDoNotTouch 1
    lappend trunk_wanted($side) [list $x $repeater]
  }
  $segment setDoNotTouch 1
  incr index
}

# The drivers fill the channel between slices 3 and 4, and the repeaters those between slices 1 and 2 and
# between slices 5 and 6.
foreach {side north south} {middle 3 4 north 1 2 south 5 6} {
  set low [[[lindex $slices $south 1] getBBox] yMax]
  set high [[[lindex $slices $north 1] getBBox] yMin]
  set depth [place_in_rows $trunk_wanted($side) $low $high [expr {($low + $high) / 2}]]
  puts "request trunks: [llength $trunk_wanted($side)] $trunk_cell cells between slices $north and $south, $depth rows deep at most"
}
puts "request taps: [llength $request_taps] buffers on $count trunks between x [format %.2f [expr {$trunk_band_east - $trunk_band_width}]] and [format %.2f $trunk_band_east] um"
