include = "signoff/narooma_vnf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/narooma_vnf/1_synth.v"
odb = "build/narooma_vnf/6_final.odb"
gds = "build/narooma_vnf/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/narooma_vnf.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/narooma_vnf.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and the chains stitched after synthesis"
