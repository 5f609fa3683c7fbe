create_clock -name clk -period 10000 [get_ports clk]

source constraints/paca_vmu.sdc

# The specification gives req_ready a budget in mode func only, so mode shift holds it to the 560 ps of the
# other outputs, which covers the functional 500.
set_output_delay {*}$outside -max 560 [get_ports req_ready]
