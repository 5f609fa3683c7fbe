# Runs an ECO stage's OpenROAD script, and runs it again while its detailed route stops with DRT-1231 (a pin
# without access point), each time with the stopping pin's name added to the access file, whose pins' nets the
# script routes again in full. The route is deterministic at a fixed thread count, so the tries repeat. At most
# four tries. Arguments: the script, its log and the access file; the environment passes to the script.
lassign $argv script log access
file delete $access
for {set try 1} {$try <= 4} {incr try} {
  set failed [catch {exec openroad -no_init -no_splash -exit -log $log $script > /dev/null} message]
  if {!$failed} {
    puts "$script: routed at try $try"
    exit 0
  }
  file copy -force $log [file rootname $log]_try$try.log
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "$script failed at try $try, not on DRT-1231: see $log"
  }
  puts "$script: try $try stopped with DRT-1231 on $pin"
  set channel [open $access a]
  puts $channel $pin
  close $channel
}
error "$script: four tries stopped with DRT-1231"
