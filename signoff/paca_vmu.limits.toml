kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[goal]]
figure = "bench_vectors_per_cycle"
min = 0.85

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.19
max = 1.21

[[goal]]
figure = "die_area_um2"
max = 200400
