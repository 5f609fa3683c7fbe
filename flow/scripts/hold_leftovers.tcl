# leftover hold endpoints
# Hold repair leaves endpoints whose driver also feeds paths without setup slack to spare (RSZ-0064). Each gets a
# buffer of its own in front of the pin. Ports are left to sign-off.
proc buffer_hold_leftovers {report} {
  report_checks -path_delay min -format end -group_path_count 200 -slack_max 0 > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set buffered 0
  foreach line $lines {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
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
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_pin_$buffered \
      -net_name hold_pin_$buffered
    incr buffered
  }
  return $buffered
}
