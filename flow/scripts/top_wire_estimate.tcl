set checkpoint 5_route
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl

set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 200}]
set rc_files [expr {[info exists ::env(WIRE_RC)] ? $::env(WIRE_RC) : $wire_rc}]
set layers {M1 M2 M3 M4 M5 M6 M7}
set scene [sta::find_scene slow]

# Returns a dict from net name to {resistance_ohm capacitance_ff} for the named nets of a SPEF file. Names are
# compared without escapes, because the database and the two SPEF writers escape them differently.
proc spef_totals {file wanted} {
  set channel [open $file]
  set map [dict create]
  set totals [dict create]
  set ohm 1.0
  set femtofarad 1.0
  set section {}
  set name {}
  while {[gets $channel line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      set words [split $line]
      set keyword [lindex $words 0]
      switch -- $keyword {
        *R_UNIT {
          set ohm [expr {[lindex $words 1] * ([lindex $words 2] eq "KOHM" ? 1000.0 : 1.0)}]
        }
        *C_UNIT {
          set femtofarad [expr {[lindex $words 1] * ([lindex $words 2] eq "PF" ? 1000.0 : 1.0)}]
        }
        *NAME_MAP {
          set section map
        }
        *D_NET {
          set name [string map {\\ {}} [lindex $words 1]]
          if {[dict exists $map $name]} {
            set name [dict get $map $name]
          }
          if {[dict exists $wanted $name]} {
            dict set totals $name [list 0.0 [expr {[lindex $words 2] * $femtofarad}]]
          } else {
            set name {}
          }
          set section net
        }
        *RES {
          set section [expr {$name eq {} ? {} : "res"}]
        }
        *CAP - *CONN - *END {
          set section {}
        }
        default {
          if {$section eq "map" && [llength $words] == 2} {
            dict set map $keyword [string map {\\ {}} [lindex $words 1]]
          }
        }
      }
      continue
    }
    if {$section eq "res" && [scan $line "%d %s %s %g" index from to value] == 4} {
      lassign [dict get $totals $name] resistance capacitance
      dict set totals $name [list [expr {$resistance + $value * $ohm}] $capacitance]
    }
  }
  close $channel
  return $totals
}

proc edge_delay {edge} {
  return [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
}

# net kinds
# The read-data spine and its repeaters stand over the slice column, which holds no other top logic, so a net
# with every pin inside the column's x range is taken as spine.
set column_west 1e9
set column_east -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vmu_slice"} continue
  set box [$inst getBBox]
  set column_west [expr {min($column_west, [$box xMin])}]
  set column_east [expr {max($column_east, [$box xMax])}]
}

proc net_kind {net} {
  global column_west column_east
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  set inside 1
  set slice_input 0
  set request_tap 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "vmu_slice"} {
      lassign [$pin getAvgXY] found x y
      if {[$pin isInputSignal]} {
        set slice_input 1
      }
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[string match request_tap_* [$inst getName]] && [$pin isInputSignal]} {
        set request_tap 1
      }
    }
    if {$x < $column_west || $x > $column_east} {
      set inside 0
    }
  }
  if {[llength [$net getBTerms]]} {
    set inside 0
  }
  if {$inside} {
    return spine
  }
  if {$request_tap} {
    return request
  }
  if {$slice_input} {
    return slice_input
  }
  return local
}

# worst paths on extracted wires
read_spef -corner slow $build/5_route.spef
set extracted_wns [expr {[sta::worst_slack_scene $scene max] * 1e12}]
set extracted_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]

set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack]
set ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 \
  [expr {$path_count - 1}]]

# Each path is followed from the clock source through the launch register to its endpoint, and the capture
# clock from its source to the register. A wire arc is kept with its net, and a cell arc with the net that
# its output drives.
set wire_edges [dict create]
set cell_edges [dict create]
foreach end $ends {
  set pin_lists [list [lreverse [[$end path] pins]]]
  set capture [$end target_clk_path]
  if {$capture ne "NULL"} {
    lappend pin_lists [lreverse [$capture pins]]
  }
  foreach pins $pin_lists {
    foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
      set edge [lindex [get_timing_edges -from $from -to $to] 0]
      if {$edge eq {}} continue
      set net [get_nets -quiet -of_objects $to]
      if {[llength $net]} {
        set name [get_full_name $net]
      } else {
        set name [get_full_name $to]
      }
      set arc [get_full_name $from]/[get_full_name $to]
      set cell [get_cells -quiet -of_objects $from]
      if {[llength $cell] && $cell eq [get_cells -quiet -of_objects $to]} {
        dict set cell_edges $name $arc $edge
      } else {
        dict set wire_edges $name $arc $edge
      }
    }
  }
}

set endpoints [dict create]
foreach end $ends {
  dict set endpoints [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
}

set names [lsort [dict keys $wire_edges]]
set wanted [dict create]
set kinds [dict create]
foreach name $names {
  # a net named after a bus bit keeps its brackets escaped in the database
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name of a worst path is not in the database"
  }
  dict set wanted [string map {\\ {}} $name] $name
  dict set kinds $name [net_kind $net]
}
puts [format "%d paths from %.1f ps, %d nets" [llength $ends] [expr {[[lindex $ends 0] slack] * 1e12}] \
  [llength $names]]

# Returns, for each net, its total wire resistance and capacitance, the worst delay of its wires on the paths,
# and the worst delay of the cell arcs on the paths into its driver.
proc measure {spef} {
  global names wanted wire_edges cell_edges
  set totals [spef_totals $spef $wanted]
  set result [dict create]
  foreach name $names {
    set key [string map {\\ {}} $name]
    if {![dict exists $totals $key]} {
      error "$spef: no parasitics for net $name"
    }
    set wire 0.0
    foreach edge [dict values [dict get $wire_edges $name]] {
      set wire [expr {max($wire, [edge_delay $edge])}]
    }
    set cell 0.0
    if {[dict exists $cell_edges $name]} {
      foreach edge [dict values [dict get $cell_edges $name]] {
        set cell [expr {max($cell, [edge_delay $edge])}]
      }
    }
    dict set result $name [list {*}[dict get $totals $key] $wire $cell]
  }
  return $result
}

set extracted [measure $build/5_route.spef]

# estimates
set scratch $build/wire_estimate_[pid]
set estimates [dict create]
set slacks [dict create]
foreach rc_file $rc_files {
  source $rc_file
  estimate_parasitics -global_routing -spef_file $scratch.spef
  set error 0.0
  dict for {pin slack} $endpoints {
    set error [expr {$error + [get_property [get_pins $pin] slack_max] - $slack}]
  }
  dict set slacks $rc_file [list [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] [expr {$error / [dict size $endpoints]}]]
  dict set estimates $rc_file [measure ${scratch}_slow.spef]
}
file delete ${scratch}_slow.spef ${scratch}_fast.spef

# lengths by layer
# The lengths by layer come only with -verbose, which also writes two lines and a line per layer of every net
# to the log, so the log is held in a string and dropped.
utl::redirectStringBegin
report_wire_length -net $names -global_route -detailed_route -verbose -file ${scratch}_lengths.txt
utl::redirectStringEnd
set channel [open ${scratch}_lengths.txt]
gets $channel
set lengths [dict create]
set vias [dict create]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set tool [string trimright [lindex $words 0] :]
  set name [dict get $wanted [string map {\\ {}} [lindex $words 1]]]
  dict set vias $tool $name [lindex $words 4]
  foreach layer $layers value [lrange $words 5 11] {
    dict set lengths $tool $name $layer $value
  }
}
close $channel
file delete ${scratch}_lengths.txt
foreach tool {grt drt} {
  if {![dict exists $lengths $tool] || [dict size [dict get $lengths $tool]] != [llength $names]} {
    error "wire lengths: $tool lengths missing for some of the [llength $names] nets"
  }
}

# slack
puts "\nsetup at SS"
puts [format "%-28s %10s %12s %14s" wires wns_ps tns_ps endpoint_err]
foreach rc_file $rc_files {
  lassign [dict get $slacks $rc_file] wns tns error
  puts [format "%-28s %10.1f %12.1f %14.1f" "estimate [file tail $rc_file]" $wns $tns $error]
}
puts [format "%-28s %10.1f %12.1f %14s" extracted $extracted_wns $extracted_tns -]

# by net kind
foreach rc_file $rc_files {
  set estimate [dict get $estimates $rc_file]
  puts "\nby net kind, estimate with [file tail $rc_file] against extraction (sums over the nets, delays per net)"
  puts [format "%-12s %5s %8s %9s %9s %6s %9s %9s %6s %8s %8s %8s %8s %8s" kind nets grt_um c_est_ff c_ext_ff \
    c_ratio r_est_ohm r_ext_ohm r_ratio wire_est wire_ext wire_err worst_err cell_err]
  foreach kind {clock spine request slice_input local all} {
    set count 0
    foreach sum {c_est c_ext r_est r_ext wire_est wire_ext wire_error cell_error} {
      set $sum 0.0
    }
    set worst 0.0
    set length 0.0
    foreach name $names {
      if {$kind ne "all" && [dict get $kinds $name] ne $kind} continue
      foreach layer $layers {
        set length [expr {$length + [dict get $lengths grt $name $layer]}]
      }
      lassign [dict get $estimate $name] r1 c1 w1 d1
      lassign [dict get $extracted $name] r2 c2 w2 d2
      incr count
      set c_est [expr {$c_est + $c1}]
      set c_ext [expr {$c_ext + $c2}]
      set r_est [expr {$r_est + $r1}]
      set r_ext [expr {$r_ext + $r2}]
      set wire_est [expr {$wire_est + $w1}]
      set wire_ext [expr {$wire_ext + $w2}]
      set wire_error [expr {$wire_error + $w1 - $w2}]
      set cell_error [expr {$cell_error + $d1 - $d2}]
      if {abs($w1 - $w2) > abs($worst)} {
        set worst [expr {$w1 - $w2}]
      }
    }
    if {!$count} continue
    puts [format "%-12s %5d %8.0f %9.0f %9.0f %6.2f %9.0f %9.0f %6.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $kind $count \
      $length $c_est $c_ext [expr {$c_est / $c_ext}] $r_est $r_ext [expr {$r_est / $r_ext}] [expr {$wire_est / $count}] \
      [expr {$wire_ext / $count}] [expr {$wire_error / $count}] $worst [expr {$cell_error / $count}]]
  }
}

# by layer
# The extracted capacitance and resistance of each net are fitted by least squares to its global-route length
# on each layer (and, for resistance, its via count), which gives the per-micron values at which the global-route
# estimate would match extraction on these nets. Layers with under 1% of the length are left out of the fit.
set total 0.0
foreach name $names {
  foreach layer $layers {
    set total [expr {$total + [dict get $lengths grt $name $layer]}]
  }
}
set fitted {}
foreach layer $layers {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [dict get $lengths grt $name $layer]}]
  }
  if {$sum > 0.01 * $total} {
    lappend fitted $layer
  }
}

proc least_squares {rows values} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    set line {}
    for {set j 0} {$j <= $size} {incr j} {
      set sum 0.0
      foreach row $rows value $values {
        set right [expr {$j == $size ? $value : [lindex $row $j]}]
        set sum [expr {$sum + [lindex $row $i] * $right}]
      }
      lappend line $sum
    }
    lappend matrix $line
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot [lindex $matrix $i $i]
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} continue
      set factor [expr {[lindex $matrix $k $i] / $pivot}]
      for {set j $i} {$j <= $size} {incr j} {
        lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
      }
    }
  }
  set result {}
  for {set i 0} {$i < $size} {incr i} {
    lappend result [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}]
  }
  return $result
}

set c_rows {}
set r_rows {}
set c_values {}
set r_values {}
foreach name $names {
  set row {}
  foreach layer $fitted {
    lappend row [dict get $lengths grt $name $layer]
  }
  lappend c_rows $row
  lappend r_rows [list {*}$row [dict get $vias grt $name]]
  lassign [dict get $extracted $name] resistance capacitance
  lappend c_values $capacitance
  lappend r_values $resistance
}
set c_fit [least_squares $c_rows $c_values]
set r_fit [least_squares $r_rows $r_values]

puts "\nby layer, over the same nets (lengths in um, fitted values per um of global route)"
puts [format "%-6s %10s %10s %7s %12s %12s" layer grt_um drt_um ratio c_fit_ff r_fit_ohm]
foreach layer $layers {
  set grt 0.0
  set drt 0.0
  foreach name $names {
    set grt [expr {$grt + [dict get $lengths grt $name $layer]}]
    set drt [expr {$drt + [dict get $lengths drt $name $layer]}]
  }
  set index [lsearch $fitted $layer]
  if {$index < 0} {
    puts [format "%-6s %10.0f %10.0f %7s %12s %12s" $layer $grt $drt - - -]
  } else {
    puts [format "%-6s %10.0f %10.0f %7.2f %12.4f %12.2f" $layer $grt $drt [expr {$drt / max($grt, 1e-9)}] \
      [lindex $c_fit $index] [lindex $r_fit $index]]
  }
}
puts [format "via resistance fit %.1f ohm" [lindex $r_fit end]]
