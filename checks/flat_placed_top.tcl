read_db $::env(PLACED)
write_verilog $::env(NETLIST)
