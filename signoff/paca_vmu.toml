include = "signoff/paca_vmu.limits.toml"
design = "designs/paca_vmu.json"
patience = 6

[files]
synth = "build/paca_vmu/1_synth.v"
odb = "build/paca_vmu/6_final.odb"
gds = "build/paca_vmu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/paca_vmu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/paca_vmu.shift.sdc"]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "vmu_slice"
lef = "build/vmu_slice/views/vmu_slice.lef"
gds = "build/vmu_slice/6_final.gds"
lib = { slow = "build/vmu_slice/views/vmu_slice_slow.lib", fast = "build/vmu_slice/views/vmu_slice_fast.lib", typical = "build/vmu_slice/views/vmu_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, "vmu_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; each chain runs through the top logic beside its slice into that slice's scan_in pin, which the RTL wires straight to the top's scan_in port, and the slice reads scan_in only with scan_en high"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset is asynchronous at the port and passes the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with scan_en high the synchronizer stages take scan data, so rst_n is not sampled and is free; with scan_en low (capture) rst_n passes the same two-flop synchronizer as in mode func"
