# Tracks of one layer between low and high, leaving a track clear on either side of each power strap pair.
proc free_tracks {first pitch low high {strap {}} {origin 0}} {
  set tracks {}
  for {set k [expr {int(ceil(($low - $first) / $pitch))}]} {1} {incr k} {
    set track [expr {$first + $k * $pitch}]
    if {$track > $high} break
    if {$strap ne {}} {
      set span [expr {2 * [dict get $strap width] + [dict get $strap spacing] + $pitch}]
      set phase [expr {fmod($track - $origin - [dict get $strap offset] + $pitch, [dict get $strap pitch])}]
      if {$phase < $span + $pitch} continue
    }
    lappend tracks $track
  }
  return $tracks
}

# M4 and M6 tracks of a side edge, north first. M4 is left out beside an SRAM flush with that edge, because
# the SRAM blocks M4 behind the pin.
proc side_tracks {low high blocked} {
  global strap_m6 core_y0
  set tracks {}
  foreach track [free_tracks 0.012 0.048 $low $high] {
    set free 1
    foreach {bottom top} $blocked {
      if {$track > $bottom && $track < $top} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks [list $track M4]
    }
  }
  foreach track [free_tracks 0.016 0.064 $low $high $strap_m6 $core_y0] {
    lappend tracks [list $track M6]
  }
  return [lsort -real -decreasing -index 0 $tracks]
}

# Spreads the pins evenly over the tracks, in order.
proc place_edge {pins tracks side} {
  global die_width die_height
  if {[llength $tracks] < [llength $pins]} {
    error "$side edge: [llength $pins] pins for [llength $tracks] free tracks"
  }
  set step [expr {[llength $tracks] / double([llength $pins])}]
  set index 0
  foreach pin $pins {
    lassign [lindex $tracks [expr {int(($index + 0.5) * $step)}]] position layer
    set size [dict get {M4 {0.216 0.024} M5 {0.024 0.216} M6 {0.216 0.032}} $layer]
    switch $side {
      south {set location [list $position 0.108]}
      west {set location [list 0.108 $position]}
      east {set location [list [expr {$die_width - 0.108}] $position]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set blocked(west) {}
set blocked(east) {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  set span [list [expr {[$box yMin] / double($dbu) - 0.5}] [expr {[$box yMax] / double($dbu) + 0.5}]]
  if {[$box xMin] <= [$core xMin]} {
    lappend blocked(west) {*}$span
  }
  if {[$box xMax] >= [$core xMax]} {
    lappend blocked(east) {*}$span
  }
}

# read data, south, by bit and then bank, with the slice's own banks in the middle of each bit's group
set south {}
for {set bit 0} {$bit < 64} {incr bit} {
  for {set bank 0} {$bank < 32} {incr bank} {
    if {$bank == 16} {
      for {set local 0} {$local < 4} {incr local} {
        lappend south "rd_local\[[expr {64 * $local + $bit}]\]"
      }
    }
    lappend south "rd_bus\[[expr {64 * $bank + $bit}]\]"
  }
}
set vertical {}
foreach track [free_tracks 0.012 0.048 $core_x0 $core_x1 $strap_m5 $core_x0] {
  lappend vertical [list $track M5]
}
place_edge $south $vertical south

# Request fields, west, by bit and then lane, north to south in the order of the SRAM pins that they reach
# (address above write data, data bit 63 first). The grants sit with the clock in the middle of the edge and
# the return controls at the south end, nearest the return selects.
proc lane_field {port width bits} {
  set pins {}
  foreach bit $bits {
    for {set lane 0} {$lane < 16} {incr lane} {
      lappend pins "$port\[[expr {$width * $lane + $bit}]\]"
    }
  }
  return $pins
}
proc count_down {from} {
  set values {}
  for {set value $from} {$value >= 0} {incr value -1} {
    lappend values $value
  }
  return $values
}
set upper [list {scan_in[0]} {*}[lane_field lane_store 1 0] {*}[lane_field lane_enable 4 [count_down 3]] \
  {*}[lane_field lane_row 8 [count_down 7]]]
set grants {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend grants "grant_valid\[$bank\]"
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend grants "grant_lane\[[expr {4 * $bank + $bit}]\]"
  }
}
set lower {rst_n scan_en}
for {set lane 0} {$lane < 2} {incr lane} {
  lappend lower "ret_valid\[$lane\]"
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend lower "ret_bank\[[expr {5 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    lappend lower "ret_slot\[[expr {2 * $lane + $bit}]\]"
  }
}
lappend lower emit_valid {emit_slot[0]} {emit_slot[1]} {emit_active[0]} {emit_active[1]} {scan_in[1]}

# The data bits are split about the clock so that both halves of the edge carry about as many pins.
set data_bits [count_down 63]
set split [expr {int(round((1024 + [llength $lower] - [llength $upper] - [llength $grants]) / 32.0))}]
set upper [concat $upper [lane_field lane_data 64 [lrange $data_bits 0 [expr {$split - 1}]]] $grants]
set lower [concat [lane_field lane_data 64 [lrange $data_bits $split end]] $lower]

# The clock takes the free M6 track nearest the middle of the west edge, and the rest of the edge is shared
# in proportion to the pins on either side of it.
set middle [expr {$die_height / 2}]
set clock_track {}
foreach track [free_tracks 0.016 0.064 $core_y0 $core_y1 $strap_m6 $core_y0] {
  if {$clock_track eq {} || abs($track - $middle) < abs($clock_track - $middle)} {
    set clock_track $track
  }
}
place_pin -pin_name clk -layer M6 -location [list 0.108 $clock_track] -pin_size {0.216 0.032} -force_to_die_boundary
place_edge $upper [side_tracks [expr {$clock_track + 0.1}] $core_y1 $blocked(west)] west
place_edge $lower [side_tracks $core_y0 [expr {$clock_track - 0.1}] $blocked(west)] west

# load data, east, by bit and then lane, between the two scan outputs
set east {scan_out[0]}
for {set bit 0} {$bit < 64} {incr bit} {
  for {set lane 0} {$lane < 2} {incr lane} {
    lappend east "ld_data\[[expr {64 * $lane + $bit}]\]"
  }
}
lappend east {scan_out[1]}
place_edge $east [side_tracks $core_y0 $core_y1 $blocked(east)] east
