# Writes reports/STAGE_clock.txt: the clock arrival at the registers on port paths, as late arrival at the slow
# corner and early arrival at the fast corner, and the worst slew at any clock pin of the tree.
proc report_clock_tree {stage} {
  global reports

  # registers reached from the ports through logic, found on the netlist
  set block [ord::get_db_block]
  set registers {}
  set visited [dict create]
  set queue {}
  foreach port [$block getBTerms] {
    if {[$port getName] in {clk scan_en} || [$port getSigType] in {POWER GROUND}} continue
    lappend queue [list [$port getNet] [$port getIoType]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net direction
    if {$net eq "NULL" || [dict exists $visited "$net $direction"]} continue
    dict set visited "$net $direction" 1
    foreach pin [$net getITerms] {
      if {$direction eq "INPUT" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend registers [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [list [$other getNet] $direction]
        }
      }
    }
  }
  set registers [lsort -unique $registers]

  set channel [open $reports/${stage}_clock.txt w]
  puts $channel "port_registers [llength $registers]"
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    foreach register $registers {
      set pin [get_pins -quiet $register/CLK]
      if {![llength $pin]} {
        set pin [get_pins $register/clk]
      }
      lappend arrivals [get_property $pin $property]
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    puts $channel [format "%s port_register_latency_ps min %.1f mean %.1f max %.1f" $corner $low $mean $high]
    puts $channel [format "%s port_register_skew_ps %.1f spread_from_mean %.1f" $corner [expr {$high - $low}] \
      [expr {max($high - $mean, $mean - $low)}]]
  }

  # worst slew at the slow corner over every clock pin of the tree: buffers, gates and registers
  set worst 0.0
  set worst_pin {}
  foreach pin [get_pins -hierarchical -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $channel [format "slow clock_pin_slew_max_ps %.1f at %s" $worst $worst_pin]
  close $channel
}

# Writes one line per corner with setup slack, total negative slack and hold slack in ps.
proc report_corner_slack {channel label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
