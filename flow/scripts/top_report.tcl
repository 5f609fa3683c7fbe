# arbitration loop, from the slot and arbiter registers back into them
report_checks -path_delay max -scenes slow -from [get_cells u_replay.*] -to [get_cells u_replay.*] \
  -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 \
  > $reports/3_place_loop.txt

# Follows a net through buffers and inverters to the slice pins that it reaches.
proc bus_tree {net pattern} {
  set repeaters {}
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $repeaters $loads]
}

# Sorts a repeater into the strip, a channel, a margin or the gap east of the column.
proc region_of {inst} {
  global slice_x slice_width slice_grid slice_pitch slice_height dbu
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x < $slice_x} {
    return strip
  } elseif {$x >= $slice_x + $slice_width} {
    return east
  } elseif {$y < $slice_grid || $y >= $slice_grid + 7 * $slice_pitch + $slice_height} {
    return margin
  } elseif {fmod($y - $slice_grid, $slice_pitch) >= $slice_height} {
    return channel
  }
  return slice
}

# Summarizes one broadcast bus: repeaters by region, their count per bit, and the worst slew, arrival and
# slack at the slice pins that it reaches.
proc bus_report {title drivers pattern} {
  global block
  set bits 0
  set counts {}
  array set regions {strip 0 channel 0 margin 0 east 0 slice 0}
  set worst_slew 0.0
  set worst_arrival 0.0
  set worst_slack 1e9
  set worst_pin {}
  foreach driver $drivers {
    lassign [bus_tree [$driver getNet] $pattern] repeaters loads
    if {![llength $loads]} continue
    incr bits
    lappend counts [llength $repeaters]
    foreach inst $repeaters {
      incr regions([region_of $inst])
    }
    foreach load $loads {
      set pin [get_pins $load]
      set slew [get_property $pin slew_max]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set slack [get_property $pin slack_max]
      set worst_slew [expr {max($worst_slew, $slew)}]
      set worst_arrival [expr {max($worst_arrival, $arrival)}]
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin $load
      }
    }
  }
  set total [tcl::mathop::+ {*}$counts]
  puts "$title"
  puts [format "  bits %d, repeaters %d, per bit %d to %d" $bits $total \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
  puts "  repeaters by region: strip $regions(strip), channels $regions(channel), margins $regions(margin),\
 east gap $regions(east), over a slice $regions(slice)"
  puts [format "  at the slice pins, slow corner: worst slew %.1f ps, latest arrival %.1f ps, worst slack %.1f ps (%s)" \
    $worst_slew $worst_arrival $worst_slack $worst_pin]
}

set spine {}
set request {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vmu_slice"} {
    foreach iterm [$inst getITerms] {
      if {[string match rd_local* [[$iterm getMTerm] getName]]} {
        lappend spine $iterm
      }
    }
  } elseif {[string match u_issue.* [$inst getName]]} {
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend request $output
    }
  }
}

# cluster extent of the slot and arbiter registers
set cluster {}
foreach inst [$block getInsts] {
  if {[string match u_replay.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    lappend cluster [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set xs [lmap point $cluster {lindex $point 0}]
set ys [lmap point $cluster {lindex $point 1}]

sta::redirect_file_begin $reports/3_place_buses.txt
bus_report "read-data spine, rd_local to rd_bus" $spine rd_bus*
bus_report "request bus, issue registers to lane pins" $request lane_*
puts [format "arbitration cluster: %d registers from x %.1f to %.1f and y %.1f to %.1f um" [llength $cluster] \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
sta::redirect_file_end
