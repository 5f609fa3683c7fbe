# Runs the slice ECO's second round, and runs it again while its detailed route stops with DRT-1231 (a pin
# without access point), each time with the stopping pin's net added to those whose wires the round removes.
# The route is deterministic at a fixed thread count, so the tries repeat. At most four tries.
set level $::env(LEVEL)
set build build/$level
set access $build/5_eco_2_access.txt
set log $build/logs/5_eco_2.log
file delete $access
for {set try 1} {$try <= 4} {incr try} {
  set failed [catch {exec env ECO_ROUND=2 openroad -no_init -no_splash -exit -log $log flow/scripts/eco.tcl \
    > /dev/null} message]
  if {!$failed} {
    puts "eco round 2: routed at try $try"
    exit 0
  }
  file copy -force $log $build/logs/5_eco_2_try$try.log
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "eco round 2 failed at try $try, not on DRT-1231: see $log"
  }
  puts "eco round 2: try $try stopped with DRT-1231 on $pin"
  set channel [open $access a]
  puts $channel $pin
  close $channel
}
error "eco round 2: four tries stopped with DRT-1231"
