include = "signoff/lane.limits.toml"
name = "lane-eco"

# Patched copy of the lane
# make eco-tree writes build/eco/tree from the committed tree and eco/arc12.patch.
design = "eco/lane.json"

[vars]
# The ECO stage writes its result beside the start, the flow's routed lane
work = "build/eco-lane"
start = "build/lane"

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

# Memory models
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

# Scan inputs held in simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# Outputs and inputs that the function leaves unused
[[allow]]
what = "constant_output"
names = ["kp_data[28]", "kp_data[27]", "kp_data[26]", "kp_data[25]", "kp_data[24]", "kp_data[23]", "kp_data[22]", "kp_data[21]", "kp_data[20]", "kp_data[19]", "kp_data[18]", "kp_data[17]", "kp_data[16]", "kp_data[15]", "kp_data[14]", "kp_data[13]", "kp_data[4]", "kp_data[2]", "kp_data[1]", "kp_data[0]"]
reason = "reserved record bits 28 to 13, 4 and 2 to 0, which the interface defines as zero"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no test-mode logic of its own; its clock gates take scan_en as test enable, and the pin keeps the lane's scan ports the same as the top's"

# The signed-off lane holds outline, pins, macros and clock tree
[frozen]
start = "$start/results/asap7/kpd_lane/base/6_final.odb"
keep = ["outline", "ports", "pins", "pin_order", "clock_tree"]
except = ["u_region/entry_arc12*", "u_fast/arc12_q*", "u_fast/mask_arc12*"]
reason = "the arc-length registers are new in the patch, and no spare flip-flop exists, so the ECO adds them as clock-tree sinks on the leaf nets of their neighbours"
