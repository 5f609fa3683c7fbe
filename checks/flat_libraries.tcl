set level_flavours {}
set level_macros {}
foreach level {vmu_slice paca_vmu} {
  source flow/$level.tcl
  lappend level_flavours {*}$flavours
  lappend level_macros {*}$macros
}
set flavours [lsort -unique $level_flavours]
set macros [lsort -unique $level_macros]
source flow/scripts/libraries.tcl

# The kit's list is written for openroad, whose suppress_message is suppress_msg in sta.
proc suppress_message {tool id} {
  suppress_msg $id
}
source $platform/liberty_suppressions.tcl
