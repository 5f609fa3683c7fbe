set pin_sizes {M4 {0.216 0.024} M6 {0.216 0.032}}

# M4 and M6 tracks between low and high, north first. M6 tracks keep one track clear of the strip's M6 straps,
# whose offset is the centre of the first strap of a pair.
proc west_tracks {low high} {
  global strap_m6 core_margin
  set tracks {}
  for {set y [expr {0.012 + ceil(($low - 0.012) / 0.048) * 0.048}]} {$y <= $high} {set y [expr {$y + 0.048}]} {
    lappend tracks [list $y M4]
  }
  set width [dict get $strap_m6 width]
  set bottom [expr {$core_margin + [dict get $strap_m6 offset] - $width / 2}]
  set span [expr {2 * $width + [dict get $strap_m6 spacing] + 2 * 0.064}]
  for {set y [expr {0.016 + ceil(($low - 0.016) / 0.064) * 0.064}]} {$y <= $high} {set y [expr {$y + 0.064}]} {
    set phase [expr {fmod($y - $bottom + 0.064, [dict get $strap_m6 pitch])}]
    if {$phase > $span} {
      lappend tracks [list $y M6]
    }
  }
  return [lsort -real -decreasing -index 0 $tracks]
}

# Spreads the pins evenly over the tracks, in order.
proc place_west {pins tracks} {
  global pin_sizes
  if {[llength $tracks] < [llength $pins]} {
    error "west edge: [llength $pins] pins for [llength $tracks] free tracks"
  }
  set step [expr {[llength $tracks] / double([llength $pins])}]
  set index 0
  foreach pin $pins {
    lassign [lindex $tracks [expr {int(($index + 0.5) * $step)}]] y layer
    place_pin -pin_name $pin -layer $layer -location [list 0.108 $y] -pin_size [dict get $pin_sizes $layer] \
      -force_to_die_boundary
    incr index
  }
}

proc lane_bits {port width lane} {
  set pins {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend pins "$port\[[expr {$width * $lane + $bit}]\]"
  }
  return $pins
}

# request lanes 2p and 2p+1 and scan inputs beside slice p
for {set slice 0} {$slice < 8} {incr slice} {
  set pins [list "scan_in\[[expr {2 * $slice}]\]"]
  foreach lane [list [expr {2 * $slice}] [expr {2 * $slice + 1}]] {
    lappend pins {*}[lane_bits req_addr 13 $lane] {*}[lane_bits req_enable 4 $lane] {*}[lane_bits req_data 64 $lane]
  }
  lappend pins "scan_in\[[expr {2 * $slice + 1}]\]"
  place_west $pins [west_tracks $slice_y($slice) [expr {$slice_y($slice) + $slice_height}]]
}

# The clock takes the M6 track nearest the middle of the west edge, in the channel at mid-height, with the
# shared link controls north of it and the reset and scan enable south of it.
set middle [expr {$die_height / 2}]
set channel_low [expr {$slice_y(4) + $slice_height}]
set channel_high $slice_y(3)
set clock_y {}
foreach track [west_tracks $channel_low $channel_high] {
  lassign $track y layer
  if {$layer eq "M6" && ($clock_y eq {} || abs($y - $middle) < abs($clock_y - $middle))} {
    set clock_y $y
  }
}
place_pin -pin_name clk -layer M6 -location [list 0.108 $clock_y] -pin_size [dict get $pin_sizes M6] \
  -force_to_die_boundary
place_west [list req_valid req_ready req_config req_store {*}[lane_bits req_tag 6 0]] \
  [west_tracks [expr {$clock_y + 0.1}] $channel_high]
place_west {rst_n scan_en} [west_tracks $channel_low [expr {$clock_y - 0.1}]]

# Load data and scan outputs leave the east edge on the layer and track of the slice pin that drives them, so
# that each runs straight across the gap.
foreach entry $slices {
  lassign $entry slice inst
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(ld_data|scan_out)\[(\d+)\]$} $name -> port bit]} continue
    set width [expr {$port eq "ld_data" ? 128 : 2}]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set y [expr {($y0 + ([$box yMin] + [$box yMax]) / 2) / double($dbu)}]
    place_pin -pin_name "$port\[[expr {$width * $slice + $bit}]\]" -layer $layer \
      -location [list [expr {$die_width - 0.108}] $y] -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
  }
}

# load response controls, east, at mid-height
set east {}
for {set y [expr {0.012 + ceil(($channel_low - 0.012) / 0.048) * 0.048}]} {$y <= $channel_high} {set y [expr {$y + 0.048}]} {
  lappend east $y
}
set controls [list ld_valid {*}[lane_bits ld_tag 6 0]]
set step [expr {[llength $east] / double([llength $controls])}]
set index 0
foreach pin $controls {
  set y [lindex $east [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $pin -layer M4 -location [list [expr {$die_width - 0.108}] $y] \
    -pin_size [dict get $pin_sizes M4] -force_to_die_boundary
  incr index
}
