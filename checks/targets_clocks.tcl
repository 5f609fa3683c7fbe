set failures 0

proc result {ok item text} {
  global failures
  puts "targets: [expr {$ok ? "PASS" : "FAIL"}] $item $text"
  if {!$ok} {
    incr failures
  }
}

set files $::env(SDC_FILES)
if {![llength $files]} {
  result 0 input "no constraint files given"
}

# clock-path slew limits in the constraints
set limits 0
foreach file $files {
  if {![file readable $file]} {
    result 0 input "$file is missing"
    continue
  }
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line]} {
      result 0 clock_slew "$file limits the clock-path slew, which this script does not measure: [string trim $line]"
      incr limits
    }
  }
}
if {[llength $files] && !$limits} {
  puts "targets: NOT MEASURED clock_slew, since none of the [llength $files] constraint files limits it\
    with set_max_transition -clock_path"
}

puts "targets: NOT MEASURED port register skew and insertion delay, which sign-off's check clocks judges and\
  reports (port_skew_ns, clock_arrival_clk_MODE_CORNER_ns) at every level and corner"
puts "targets: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures > 0}]
