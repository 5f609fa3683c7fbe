# leftover hold endpoints
# Hold repair leaves endpoints whose driver also feeds paths without setup slack to spare (RSZ-0064), and the
# reroute after it took another 3 ps off one such path in the slice. Each endpoint below the margin gets a
# buffer of its own in front of the pin. Ports are left to sign-off.
proc buffer_hold_leftovers {report margin} {
  report_checks -path_delay min -format end -group_path_count 200 -slack_max $margin > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set buffered 0
  foreach line $lines {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> name slack]} continue
    if {$slack >= $margin} continue
    if {[string first / $name] < 0} {
      puts "eco: hold at port $name left to sign-off"
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $pin]} {
      error "leftover hold endpoint $name not found"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_pin_buffer_$buffered \
      -net_name hold_pin_$buffered
    incr buffered
  }
  return $buffered
}
