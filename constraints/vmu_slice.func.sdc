create_clock -name clk -period 1111 [get_ports clk]

# scan_en is low in functional operation, so the scan multiplexers and the clock gates' test inputs are static
set_case_analysis 0 [get_ports scan_en]

source constraints/vmu_slice.sdc
