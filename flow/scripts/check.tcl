set level $::env(LEVEL)
source flow/$level.tcl
set failures 0
set passes 0

proc result {ok item text} {
  global failures passes
  if {$ok} {
    puts "check: PASS $item $text"
    incr passes
  } else {
    puts "check: FAIL $item $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# The top has its own floorplan items.
if {$level eq "paca_vmu"} {
  source flow/scripts/top_check.tcl
  puts "check: $passes passed, $failures failed"
  exit [expr {$failures > 0}]
}

# settings
result [expr {abs($utilization - 0.53) <= 0.005}] settings "starting utilization setting $utilization, target 0.53"
result [expr {$top_layer eq "M6"}] settings "top routing layer $top_layer, target M6"

# starting utilization of the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN)
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set start [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
result [expr {abs($start - $utilization) <= 0.01}] utilization [format "floorplan %.2f%%, target %.0f%% within 1%%" [expr {100 * $start}] [expr {100 * $utilization}]]
odb::dbDatabase_destroy $floorplan

# the placed database
read_db $::env(PLACED)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# SRAMs upright, inside the core, apart, pin edge inward
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 4}] macros "[llength $macros] SRAMs, target 4"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MY}}] orientation "$name $orient, allowed R0 MY"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macro_status "$name [$inst getPlacementStatus]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result $inside macro_inside "$name within the core"
  set pin_edge [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
  set faces_core_edge [expr {$pin_edge <= [$core xMin] || $pin_edge >= [$core xMax]}]
  result [expr {!$faces_core_edge}] pin_edge [format "%s pin edge at x %.2f, core from %.2f to %.2f" $name [microns $pin_edge] [microns [$core xMin]] [microns [$core xMax]]]
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set near [$other getBBox]
    set overlap [expr {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}]
    result [expr {!$overlap}] macro_overlap "$name and [$other getName] apart"
  }
}

# keep-outs around the SRAMs
lassign $macro_halo halo_x halo_y
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set x0 [expr {[$keep xMin] - round($halo_x * $dbu)}]
    set x1 [expr {[$keep xMax] + round($halo_x * $dbu)}]
    set y0 [expr {[$keep yMin] - round($halo_y * $dbu)}]
    set y1 [expr {[$keep yMax] + round($halo_y * $dbu)}]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "check: [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
result [expr {$intruders == 0}] keep_out "$intruders cells in the SRAM keep-outs of $halo_x um across and $halo_y um along"

# pins on their edges and layers
proc expected_side {name} {
  switch -glob $name {
    rd_bus* - rd_local* {return south}
    ld_data* - scan_out* {return east}
    default {return west}
  }
}
set misplaced 0
set order(west) {}
set order(south) {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    puts "check: $name is not placed"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set layers [expr {$side in {north south} ? {M5} : {M4 M6}}]
  if {$side ne [expected_side $name] || $layer ni $layers} {
    puts "check: $name on the $side edge on $layer, expected [expected_side $name] on $layers"
    incr misplaced
  }
  regexp {\[(\d+)\]} $name -> bit
  switch -glob $name {
    lane_data* {
      lappend order(west) [list [expr {-[$box yMin] - [$box yMax]}] [expr {(63 - $bit % 64) * 16 + $bit / 64}] $name]
    }
    rd_bus* {
      set bank [expr {$bit / 64}]
      lappend order(south) [list [$box xMin] [expr {($bit % 64) * 36 + $bank + ($bank >= 16 ? 4 : 0)}] $name]
    }
    rd_local* {
      lappend order(south) [list [$box xMin] [expr {($bit % 64) * 36 + 16 + $bit / 64}] $name]
    }
    clk {
      set offset [expr {abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - [microns [$die dy]] / 2)}]
      result [expr {$offset <= 1.0}] clock_pin [format "clk %.2f um from the middle of the west edge" $offset]
    }
  }
}
result [expr {$misplaced == 0}] pins "$misplaced pins off their edge or layer"
foreach side {west south} {
  set previous -1
  set swapped 0
  foreach entry [lsort -integer -index 0 $order($side)] {
    if {[lindex $entry 1] <= $previous} {
      incr swapped
    }
    set previous [lindex $entry 1]
  }
  result [expr {$swapped == 0 && [llength $order($side)] > 0}] pin_order "$side bus interleaved by bit, $swapped out of order"
}

# routing layers
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
set top_routing [$top_level getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? {} : [$box getTechLayer]}]
      if {$layer ne {} && [$layer getRoutingLevel] > $top_routing} {
        incr above
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        incr above
      }
    }
  }
}
result [expr {$above == 0}] routing_layers "$above shapes above $top_layer"

# Follows a net back through buffers and inverter pairs to the port that drives it.
proc driving_port {net} {
  set inverted 0
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [expr {$inverted ? "" : [[lindex $bterms 0] getName]}]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# scan flops only
set plain 0
set scan_flops {}
set wrong_enable 0
set enable_sources [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {DFF*} $master] || [string match {DHL*} $master] || [string match {DLL*} $master]} {
    incr plain
  }
  if {[string match {SDF*} $master]} {
    lappend scan_flops $inst
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_sources $net]} {
      dict set enable_sources $net [driving_port $net]
    }
    if {[dict get $enable_sources $net] ne "scan_en"} {
      incr wrong_enable
    }
  }
}
result [expr {$plain == 0}] scan_flops "$plain plain flops or latches left, [llength $scan_flops] scan flops"
result [expr {$wrong_enable == 0 && [llength $scan_flops] > 0}] scan_enable "$wrong_enable scan flops with SE off scan_en"

# Walks from a net through buffers and inverters to the scan inputs and scan outputs that it reaches.
proc chain_loads {net} {
  set reached {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend reached $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend reached [$bterm getName]
      }
    }
  }
  return $reached
}

# chains from scan_in to scan_out
set visited [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end {}
  while {$net ne "NULL"} {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      set end "[llength $next] scan loads"
      break
    }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$chain\]"} {
      set end $next
      break
    }
    if {[string match scan_out* $next] || [dict exists $visited $next]} {
      set end "$next out of turn"
      break
    }
    dict set visited $next $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  result [expr {$end eq "scan_out\[$chain\]" && $length > 0}] chain "scan_in\[$chain\], $length flops, then $end"
}
result [expr {[dict size $visited] == [llength $scan_flops]}] chain_cover "[dict size $visited] of [llength $scan_flops] scan flops on a chain"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
result [expr {$unconnected == 0}] supplies "$unconnected supply pins off their net"

# Every M4 supply rect of every SRAM must carry at least one via from the M5 straps.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set rects 0
    set bare 0
    set count 0
    foreach mpin [[[$macro getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        incr rects
        set y0 [expr {[$box yMin] + [$shape yMin]}]
        set y1 [expr {[$box yMin] + [$shape yMax]}]
        if {[$macro getOrient] eq "MY"} {
          set x0 [expr {[$box xMax] - [$shape xMax]}]
          set x1 [expr {[$box xMax] - [$shape xMin]}]
        } else {
          set x0 [expr {[$box xMin] + [$shape xMin]}]
          set x1 [expr {[$box xMin] + [$shape xMax]}]
        }
        set hits 0
        foreach point $vias {
          lassign $point x y
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr hits
          }
        }
        incr count $hits
        if {$hits == 0} {
          incr bare
        }
      }
    }
    result [expr {$rects > 0 && $bare == 0}] sram_supply "[$macro getName] $net_name: $count vias on $rects pin rects, $bare without"
  }
}

puts "check: $passes passed, $failures failed"
exit [expr {$failures > 0}]
