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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
