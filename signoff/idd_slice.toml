include = "signoff/idd_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/idd_slice/base/1_synth.v"
odb = "build/flow/results/asap7/idd_slice/base/6_final.odb"
gds = "build/flow/results/asap7/idd_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/idd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idd_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; scan_en is 0 in the functional mode"
