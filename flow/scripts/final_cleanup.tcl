# stale scan_out ties
# The chain stitch moves each scan_out port onto its chain's last flop, but leaves the tie cell and buffer that
# held the port low, driving a net that still has the port's name. Written out, that net joins the port and
# drives the flop's output low, so the dead cells and nets are removed.
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net eq "NULL" || $net eq [$port getNet]} continue
  while {$net ne "NULL" && [$net getITermCount] == 1 && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set input NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set input [$pin getNet]
      }
    }
    puts "final: removing [[$driver getMaster] getName] [$driver getName] and net [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# port nets named like a register
# A port net with the name of an instance is read back from SPEF as that instance's pins and left without
# parasitics, so such nets are renamed.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {[$block findInst [string map {[ \\[ ] \\]} $name]] ne "NULL" || [$block findInst $name] ne "NULL"} {
    $net rename port_$name
  }
}

# Nets that insert_buffer named like their buffer are read back from SPEF the same way, so they are renamed too.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}
