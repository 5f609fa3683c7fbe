yosys -import

set level $::env(LEVEL)
source flow/$level.tcl
source flow/scripts/libraries.tcl
set build build/$level
file mkdir $build/reports $build/lib

# ABC reads no compressed Liberty, so it gets plain copies of the mapping libraries.
set map_libraries {}
foreach file $liberty(slow) {
  set plain $build/lib/[file tail [string map {.gz {}} $file]]
  exec gzip -dcf $file > $plain
  read_liberty -lib $plain
  foreach flavour $map_flavours {
    if {[string match *_${flavour}_SS_* $file] && ![string match *_SEQ_* $file]} {
      lappend map_libraries $plain
    }
  }
}
set flop_library [lsearch -inline -glob [glob $build/lib/*] *_SEQ_[lindex $flavours 0]_SS_*]

set slang_arguments {}
foreach module $black_boxes {
  lappend slang_arguments --blackboxed-module $module
}
read_slang --top $design {*}$slang_arguments {*}$rtl_files
hierarchy -check -top $design

# The frontend hands the generate indices around a black box to its instances as parameters. The hardened
# block takes none, so they are dropped.
foreach module $black_boxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Register wires are marked before optimization merges them with their aliases, so that the flops are later
# named after the register and not after an alias that sorts first.
yosys proc
select -set registers t:\$dff* %x:+\[Q\] t:\$dff* %d
setattr -set keep 1 @registers

# Flops with the same input are merged by opt, which would put every slice's reset on one flop. The registers
# that the settings name are split into single-bit flops and kept apart.
if {[info exists separate_registers]} {
  foreach register $separate_registers {
    select -assert-min 1 $design/w:$register %ci1:+\$dff\[Q\] t:\$dff %i
    simplemap $design/w:$register %ci1:+\$dff\[Q\] t:\$dff %i
    setattr -set keep 1 $design/w:$register %ci1:+\$_DFF_P_\[Q\] t:\$_DFF_P_ %i
  }
}

# generic synthesis
synth -top $design -flatten -noabc
opt_clean -purge

# Plain flops carry the register names, one bit each, so that equivalence and the scan swap find them.
dfflegalize -cell {$_DFF_P_} 01
splitnets
opt_clean
yosys rename -wire -move-to-cell t:\$_DFF_P_
setattr -unset keep @registers
set flop_dont_use {}
foreach pattern $dont_use {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_library {*}$flop_dont_use
opt

# mapping for delay against the clock
set constraints $build/lib/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
# four BUFx2 inputs, as the platform takes it
puts $channel "set_load 3.898"
close $channel
set abc_arguments [list -D $clock_period -constr $constraints]
foreach file $map_libraries {
  lappend abc_arguments -liberty $file
}
foreach pattern $dont_use {
  lappend abc_arguments -dont_use $pattern
}
abc {*}$abc_arguments
opt_clean -purge

# netlist clean-up
setundef -zero
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge
check -assert -mapped

# first synthesis counts, without macros and black boxes
set stat_arguments {}
foreach file [glob $build/lib/*.lib] {
  lappend stat_arguments -liberty $file
}
tee -o $build/reports/1_synth_stat.txt stat {*}$stat_arguments
proc count {selection} {
  lindex [tee -q -s result.string select -count $selection] 0
}
set all [count t:*_ASAP7_75t_*]
set flops [count t:DFF*]
set slvt [count t:*_ASAP7_75t_SL]
set area 0.0
foreach line [split [tee -q -s result.string stat {*}$stat_arguments t:*_ASAP7_75t_*] "\n"] {
  regexp {Chip area for module .*: ([0-9.]+)} $line -> area
}
set channel [open $build/reports/1_synth.txt w]
puts $channel "cells $all"
puts $channel "flops $flops"
puts $channel [format "cell_area_um2 %.1f" $area]
puts $channel [format "slvt_share %.3f" [expr {$slvt / double($all)}]]
close $channel
puts "synthesis: $all cells, $flops flops, [format %.1f $area] um2, $slvt SLVT"

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
