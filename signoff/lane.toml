include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[vars]
work = "build/lane"

[files]
synth = "$work/results/asap7/kpd_lane/base/1_2_yosys.v"
odb = "$work/results/asap7/kpd_lane/base/6_final.odb"
gds = "$work/results/asap7/kpd_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpd_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpd_lane.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Lane budgets: every port meets a top register within 0.5 ns of the mean clock arrival
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
