# Rewrites a stage's stamp only when the content of its inputs changed, so that make redoes the stage on new
# content and never on new dates alone.
lassign $argv level stage stamp
set checkpoints [lrange $argv 3 end]
source flow/$level.tcl

set files [list flow/$level.tcl flow/scripts/libraries.tcl flow/scripts/$stage.tcl {*}$checkpoints]
switch $stage {
  synth {
    lappend files $design_json flow/scripts/synth_db.tcl {*}$rtl_files
    set tool [exec yosys -V]
  }
  floorplan {
    lappend files flow/scripts/load.tcl flow/scripts/scan_swap.tcl $macro_script $pin_script $grid_script
    set tool [exec openroad -version]
  }
  place {
    lappend files flow/scripts/load.tcl $stitch_script
    set tool [exec openroad -version]
  }
  default {
    error "no inputs known for stage $stage"
  }
}
if {$stage ne "synth"} {
  lappend files {*}[lsort [glob constraints/$design.*]]
  if {[info exists wire_rc]} {
    lappend files $wire_rc
  }
}

set digest [exec sha256sum {*}$files]
append digest "threads $::env(THREADS)\n$tool\n"
set hash [lindex [exec sha256sum << $digest] 0]

set old {}
if {[file exists $stamp]} {
  set channel [open $stamp]
  set old [string trim [read $channel]]
  close $channel
}
if {$hash ne $old} {
  file mkdir [file dirname $stamp]
  set channel [open $stamp w]
  puts $channel $hash
  close $channel
  puts "$level $stage: inputs changed"
}
