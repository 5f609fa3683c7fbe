result [expr {$top_layer eq "M7"}] settings "top routing layer $top_layer, target M7"

read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {[$die dy] / double([$die dx])}]
result [expr {$aspect >= 1.19 && $aspect <= 1.21}] die_aspect [format "die %.3f x %.3f um, height over width %.4f, target 1.19 to 1.21" \
  [microns [$die dx]] [microns [$die dy]] $aspect]

# slices: one master, R0, fixed, inside the core, one column with slice 0 at the north
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
result [expr {[llength $slices] == 8}] slices "[llength $slices] hardened instances, target 8"
set column {}
foreach inst $slices {
  set name [$inst getName]
  set box [$inst getBBox]
  result [expr {[[$inst getMaster] getName] eq "vmu_slice"}] master "$name is [[$inst getMaster] getName]"
  result [expr {[$inst getOrient] eq "R0"}] orientation "$name [$inst getOrient], allowed R0"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macro_status "$name [$inst getPlacementStatus]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result $inside macro_inside "$name within the core"
  regexp {(\d+)$} $name -> index
  lappend column [list $index [$box xMin] [$box yMin] [$box yMax]]
}
set column [lsort -integer -index 0 $column]
set x_values [lsort -unique [lmap entry $column {lindex $entry 1}]]
result [expr {[llength $x_values] == 1}] column "[llength $x_values] distinct slice x positions, target 1"

# M6 closed to the top over every slice
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach inst $slices {
  set box [$inst getBBox]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area getTechLayer] eq $m6 && [$area xMin] >= [$box xMin] && [$area xMax] <= [$box xMax] \
        && [$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax] && [$area getDX] > [$box getDX] / 2} {
      set covered 1
    }
  }
  result $covered slice_blockage "[$inst getName] has an M6 routing blockage"
}

# channels between neighbours, at most 12 um and all equal
set channels {}
foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
  lappend channels [expr {[lindex $upper 2] - [lindex $lower 3]}]
}
set narrow [tcl::mathfunc::min {*}$channels]
set wide [tcl::mathfunc::max {*}$channels]
result [expr {$narrow > 0 && $wide <= round(12.0 * $dbu) && $narrow == $wide}] channels \
  [format "channels %.3f to %.3f um, slice 0 north, target equal and at most 12 um" [microns $narrow] [microns $wide]]
set north [expr {[$die yMax] - [lindex $column 0 3]}]
set south [expr {[lindex $column end 2] - [$die yMin]}]
result [expr {abs($north - $south) <= 1 && [microns $north] >= 5.0 && [microns $north] <= 15.0}] margins \
  [format "margins %.3f um north and %.3f um south, target about 10" [microns $north] [microns $south]]

# pins: side, layer and the slice that they stand beside
proc side_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}
set misplaced 0
set astray 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    puts "check: $name is not placed"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set side [side_of $box]
  set layer [[$box getTechLayer] getName]
  set expected [expr {[string match ld_* $name] || [string match scan_out* $name] ? "east" : "west"}]
  if {$side ne $expected || $layer ni {M4 M6}} {
    puts "check: $name on the $side edge on $layer, expected $expected on M4 or M6"
    incr misplaced
  }

  # per-lane and per-chain ports stand beside the slice that serves them
  set slice {}
  if {[regexp {^req_(addr|data|enable)\[(\d+)\]$} $name -> field bit]} {
    set slice [expr {$bit / [dict get {addr 13 data 64 enable 4} $field] / 2}]
  } elseif {[regexp {^ld_data\[(\d+)\]$} $name -> bit]} {
    set slice [expr {$bit / 128}]
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
    set slice [expr {$bit / 2}]
  }
  if {$slice ne {}} {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle < [lindex $column $slice 2] || $middle > [lindex $column $slice 3]} {
      puts "check: $name at y [format %.3f [microns $middle]] is not beside u_slice_$slice"
      incr astray
    }
  }
  if {$name eq "clk"} {
    set offset [expr {abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - [microns [$die dy]] / 2)}]
    result [expr {$offset <= 1.0}] clock_pin [format "clk %.2f um from the middle of the west edge" $offset]
  }
}
result [expr {$misplaced == 0}] pins "$misplaced pins off their edge or layer"
result [expr {$astray == 0}] pin_rows "$astray lane and chain pins away from their slice"

# no signal shape above the top routing layer
set top_routing [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_routing} {
      incr above
    }
  }
}
result [expr {$above == 0}] routing_layers "$above signal shapes above $top_layer"
