include = "signoff/vmu_slice.limits.toml"
design = "designs/vmu_slice.json"
patience = 3

[files]
synth = "build/vmu_slice/1_synth.v"
odb = "build/vmu_slice/6_final.odb"
gds = "build/vmu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vmu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmu_slice.shift.sdc"]

[[timing.port]]
name = ["lane_*"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["grant_*", "emit_*"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = ["ret_*"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rst_n", "scan_in*"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["rd_bus*"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["rd_local*"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["ld_data*", "scan_out*"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[extra_bench]]
top = "vmu_slice_tb"
files = ["tb/vmu_slice_tb.sv"]
plusargs = ["+test=reads"]
