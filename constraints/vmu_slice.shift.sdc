create_clock -name clk -period 10000 [get_ports clk]

source constraints/vmu_slice.sdc
