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

[[mode]]
name = "shift"
sdc = ["flow/constraints/narooma_vnf.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and the chains stitched after synthesis"

[[timing.clock]]                   # the APB clock takes the pixel clock's margins
name = "pclk"
uncertainty_ns = [0.008, 0.028]

[[timing.port]]                    # board-side driver and load of every port
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
