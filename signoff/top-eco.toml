include = "signoff/top.limits.toml"
name = "top-eco"
# The flat top holds eight lanes, about 360,000 cells
patience = 2

# Patched copy of the top
# make eco-tree writes build/eco/tree from the committed tree and eco/arc12.patch.
design = "eco/top.json"

[vars]
# The ECO stage writes its result from a copy of the start, the top after
# the port hold stage's second pass
work = "build/eco-top"
start = "build/top-porthold2"
# The ECO lane's layout, views and sign-off run
lane = "build/eco-lane"
lane_signoff = "build/signoff/lane-eco"

[files]
synth = "$work/results/asap7/kpd_top/base/1_2_yosys.v"
odb = "$work/results/asap7/kpd_top/base/6_final.odb"
gds = "$work/results/asap7/kpd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpd_top.sdc"]

[[macro]]
name = "kpd_lane"
lef = "$lane/views/kpd_lane.lef"
gds = "$lane/results/asap7/kpd_lane/base/6_final.gds"
lib = { slow = "$lane/views/kpd_lane_slow.lib", typical = "$lane/views/kpd_lane_typical.lib", fast = "$lane/views/kpd_lane_fast.lib" }
report = "$lane_signoff/report.json"

# Memory models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Func mode gives the chain ports the core budget, though only shift reads them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan inputs held in simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "kpd_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, through the lanes' own chains, whose scan inputs the RTL ties low"

# APB inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-addressed, so the byte offset is unused, and the slave starts each access on apb_psel and answers with apb_pready without looking at apb_penable"

# Clock-domain crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_config_engine.acknowledge", "u_reset.core_reset_flag", "u_reset.u_core_reset_to_pclk.sync_out", "u_reset.apb_reset_flag", "u_reset.u_apb_reset_to_clk.sync_out"]
reason = "request and acknowledge toggles of the APB handshake, and each domain's reset flag passed to the other domain and echoed back, each through a two-flop kpd_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_reset_sync.stage1_n", "u_reset.u_core_reset_sync.stage2_n"]
reason = "core reset pin, asserted asynchronously and released through kpd_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_reset_sync.stage1_n", "u_reset.u_apb_reset_sync.stage2_n"]
reason = "APB reset pin, asserted asynchronously and released through kpd_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.held_write", "u_apb_slave.held_wdata", "u_apb_slave.held_address"]
to = ["u_config_engine.command_write", "u_config_engine.command_wdata", "u_config_engine.command_address"]
reason = "held by the APB slave from the request toggle until the acknowledge returns; the engine loads them when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config_engine.core_rdata"]
to = ["u_apb_slave.apb_prdata"]
reason = "held by the engine from the acknowledge toggle until the next request; the APB slave loads it when the synchronized acknowledge toggle matches its request"

[[crossing]]
scheme = "static"
from = ["u_lane*.kp_data[28]", "u_lane*.kp_data[27]", "u_lane*.kp_data[26]", "u_lane*.kp_data[25]", "u_lane*.kp_data[24]", "u_lane*.kp_data[23]", "u_lane*.kp_data[22]", "u_lane*.kp_data[21]", "u_lane*.kp_data[20]", "u_lane*.kp_data[19]", "u_lane*.kp_data[18]", "u_lane*.kp_data[17]", "u_lane*.kp_data[16]", "u_lane*.kp_data[15]", "u_lane*.kp_data[14]", "u_lane*.kp_data[13]", "u_lane*.kp_data[4]", "u_lane*.kp_data[2]", "u_lane*.kp_data[1]", "u_lane*.kp_data[0]"]
to = ["u_egress.g_edge[*].u_edge_buffer.data", "u_egress.g_edge[*].u_edge_buffer.tail"]
reason = "reserved record bits 28 to 13, 4 and 2 to 0, which the lane ties low, so no lane register drives them"

# The start top holds its layout
# On the ECO lane's views top-17 meets every check of the stage, which then
# writes it unchanged. A start that needs repair lists the new cells under
# except, with their reason. The start's DEF stands for its database, because
# an unchanged database is the start's byte for byte, which the check does
# not take as a start.
[frozen]
start = "$start/results/asap7/kpd_top/base/6_final.def"
keep = ["outline", "ports", "pins", "pin_order", "clock_tree", "placement", "netlist"]

# Generated by scripts/bumps.py 767.664 220.05 (the top's die in um)
# Bumps on the M9 straps: VSS at (24.2 + 50i, 25 + 50j) um and VDD at (49.2 + 50i, 50 + 50j) um,
# each as nine points 2 um apart over its 16 um pad
[power]
sources.VDD = [
  ["M9", 49.2, 42.0], ["M9", 49.2, 44.0], ["M9", 49.2, 46.0], ["M9", 49.2, 48.0],
  ["M9", 49.2, 50.0], ["M9", 49.2, 52.0], ["M9", 49.2, 54.0], ["M9", 49.2, 56.0],
  ["M9", 49.2, 58.0], ["M9", 49.2, 92.0], ["M9", 49.2, 94.0], ["M9", 49.2, 96.0],
  ["M9", 49.2, 98.0], ["M9", 49.2, 100.0], ["M9", 49.2, 102.0], ["M9", 49.2, 104.0],
  ["M9", 49.2, 106.0], ["M9", 49.2, 108.0], ["M9", 49.2, 142.0], ["M9", 49.2, 144.0],
  ["M9", 49.2, 146.0], ["M9", 49.2, 148.0], ["M9", 49.2, 150.0], ["M9", 49.2, 152.0],
  ["M9", 49.2, 154.0], ["M9", 49.2, 156.0], ["M9", 49.2, 158.0], ["M9", 49.2, 192.0],
  ["M9", 49.2, 194.0], ["M9", 49.2, 196.0], ["M9", 49.2, 198.0], ["M9", 49.2, 200.0],
  ["M9", 49.2, 202.0], ["M9", 49.2, 204.0], ["M9", 49.2, 206.0], ["M9", 49.2, 208.0],
  ["M9", 99.2, 42.0], ["M9", 99.2, 44.0], ["M9", 99.2, 46.0], ["M9", 99.2, 48.0],
  ["M9", 99.2, 50.0], ["M9", 99.2, 52.0], ["M9", 99.2, 54.0], ["M9", 99.2, 56.0],
  ["M9", 99.2, 58.0], ["M9", 99.2, 92.0], ["M9", 99.2, 94.0], ["M9", 99.2, 96.0],
  ["M9", 99.2, 98.0], ["M9", 99.2, 100.0], ["M9", 99.2, 102.0], ["M9", 99.2, 104.0],
  ["M9", 99.2, 106.0], ["M9", 99.2, 108.0], ["M9", 99.2, 142.0], ["M9", 99.2, 144.0],
  ["M9", 99.2, 146.0], ["M9", 99.2, 148.0], ["M9", 99.2, 150.0], ["M9", 99.2, 152.0],
  ["M9", 99.2, 154.0], ["M9", 99.2, 156.0], ["M9", 99.2, 158.0], ["M9", 99.2, 192.0],
  ["M9", 99.2, 194.0], ["M9", 99.2, 196.0], ["M9", 99.2, 198.0], ["M9", 99.2, 200.0],
  ["M9", 99.2, 202.0], ["M9", 99.2, 204.0], ["M9", 99.2, 206.0], ["M9", 99.2, 208.0],
  ["M9", 149.2, 42.0], ["M9", 149.2, 44.0], ["M9", 149.2, 46.0], ["M9", 149.2, 48.0],
  ["M9", 149.2, 50.0], ["M9", 149.2, 52.0], ["M9", 149.2, 54.0], ["M9", 149.2, 56.0],
  ["M9", 149.2, 58.0], ["M9", 149.2, 92.0], ["M9", 149.2, 94.0], ["M9", 149.2, 96.0],
  ["M9", 149.2, 98.0], ["M9", 149.2, 100.0], ["M9", 149.2, 102.0], ["M9", 149.2, 104.0],
  ["M9", 149.2, 106.0], ["M9", 149.2, 108.0], ["M9", 149.2, 142.0], ["M9", 149.2, 144.0],
  ["M9", 149.2, 146.0], ["M9", 149.2, 148.0], ["M9", 149.2, 150.0], ["M9", 149.2, 152.0],
  ["M9", 149.2, 154.0], ["M9", 149.2, 156.0], ["M9", 149.2, 158.0], ["M9", 149.2, 192.0],
  ["M9", 149.2, 194.0], ["M9", 149.2, 196.0], ["M9", 149.2, 198.0], ["M9", 149.2, 200.0],
  ["M9", 149.2, 202.0], ["M9", 149.2, 204.0], ["M9", 149.2, 206.0], ["M9", 149.2, 208.0],
  ["M9", 199.2, 42.0], ["M9", 199.2, 44.0], ["M9", 199.2, 46.0], ["M9", 199.2, 48.0],
  ["M9", 199.2, 50.0], ["M9", 199.2, 52.0], ["M9", 199.2, 54.0], ["M9", 199.2, 56.0],
  ["M9", 199.2, 58.0], ["M9", 199.2, 92.0], ["M9", 199.2, 94.0], ["M9", 199.2, 96.0],
  ["M9", 199.2, 98.0], ["M9", 199.2, 100.0], ["M9", 199.2, 102.0], ["M9", 199.2, 104.0],
  ["M9", 199.2, 106.0], ["M9", 199.2, 108.0], ["M9", 199.2, 142.0], ["M9", 199.2, 144.0],
  ["M9", 199.2, 146.0], ["M9", 199.2, 148.0], ["M9", 199.2, 150.0], ["M9", 199.2, 152.0],
  ["M9", 199.2, 154.0], ["M9", 199.2, 156.0], ["M9", 199.2, 158.0], ["M9", 199.2, 192.0],
  ["M9", 199.2, 194.0], ["M9", 199.2, 196.0], ["M9", 199.2, 198.0], ["M9", 199.2, 200.0],
  ["M9", 199.2, 202.0], ["M9", 199.2, 204.0], ["M9", 199.2, 206.0], ["M9", 199.2, 208.0],
  ["M9", 249.2, 42.0], ["M9", 249.2, 44.0], ["M9", 249.2, 46.0], ["M9", 249.2, 48.0],
  ["M9", 249.2, 50.0], ["M9", 249.2, 52.0], ["M9", 249.2, 54.0], ["M9", 249.2, 56.0],
  ["M9", 249.2, 58.0], ["M9", 249.2, 92.0], ["M9", 249.2, 94.0], ["M9", 249.2, 96.0],
  ["M9", 249.2, 98.0], ["M9", 249.2, 100.0], ["M9", 249.2, 102.0], ["M9", 249.2, 104.0],
  ["M9", 249.2, 106.0], ["M9", 249.2, 108.0], ["M9", 249.2, 142.0], ["M9", 249.2, 144.0],
  ["M9", 249.2, 146.0], ["M9", 249.2, 148.0], ["M9", 249.2, 150.0], ["M9", 249.2, 152.0],
  ["M9", 249.2, 154.0], ["M9", 249.2, 156.0], ["M9", 249.2, 158.0], ["M9", 249.2, 192.0],
  ["M9", 249.2, 194.0], ["M9", 249.2, 196.0], ["M9", 249.2, 198.0], ["M9", 249.2, 200.0],
  ["M9", 249.2, 202.0], ["M9", 249.2, 204.0], ["M9", 249.2, 206.0], ["M9", 249.2, 208.0],
  ["M9", 299.2, 42.0], ["M9", 299.2, 44.0], ["M9", 299.2, 46.0], ["M9", 299.2, 48.0],
  ["M9", 299.2, 50.0], ["M9", 299.2, 52.0], ["M9", 299.2, 54.0], ["M9", 299.2, 56.0],
  ["M9", 299.2, 58.0], ["M9", 299.2, 92.0], ["M9", 299.2, 94.0], ["M9", 299.2, 96.0],
  ["M9", 299.2, 98.0], ["M9", 299.2, 100.0], ["M9", 299.2, 102.0], ["M9", 299.2, 104.0],
  ["M9", 299.2, 106.0], ["M9", 299.2, 108.0], ["M9", 299.2, 142.0], ["M9", 299.2, 144.0],
  ["M9", 299.2, 146.0], ["M9", 299.2, 148.0], ["M9", 299.2, 150.0], ["M9", 299.2, 152.0],
  ["M9", 299.2, 154.0], ["M9", 299.2, 156.0], ["M9", 299.2, 158.0], ["M9", 299.2, 192.0],
  ["M9", 299.2, 194.0], ["M9", 299.2, 196.0], ["M9", 299.2, 198.0], ["M9", 299.2, 200.0],
  ["M9", 299.2, 202.0], ["M9", 299.2, 204.0], ["M9", 299.2, 206.0], ["M9", 299.2, 208.0],
  ["M9", 349.2, 42.0], ["M9", 349.2, 44.0], ["M9", 349.2, 46.0], ["M9", 349.2, 48.0],
  ["M9", 349.2, 50.0], ["M9", 349.2, 52.0], ["M9", 349.2, 54.0], ["M9", 349.2, 56.0],
  ["M9", 349.2, 58.0], ["M9", 349.2, 92.0], ["M9", 349.2, 94.0], ["M9", 349.2, 96.0],
  ["M9", 349.2, 98.0], ["M9", 349.2, 100.0], ["M9", 349.2, 102.0], ["M9", 349.2, 104.0],
  ["M9", 349.2, 106.0], ["M9", 349.2, 108.0], ["M9", 349.2, 142.0], ["M9", 349.2, 144.0],
  ["M9", 349.2, 146.0], ["M9", 349.2, 148.0], ["M9", 349.2, 150.0], ["M9", 349.2, 152.0],
  ["M9", 349.2, 154.0], ["M9", 349.2, 156.0], ["M9", 349.2, 158.0], ["M9", 349.2, 192.0],
  ["M9", 349.2, 194.0], ["M9", 349.2, 196.0], ["M9", 349.2, 198.0], ["M9", 349.2, 200.0],
  ["M9", 349.2, 202.0], ["M9", 349.2, 204.0], ["M9", 349.2, 206.0], ["M9", 349.2, 208.0],
  ["M9", 399.2, 42.0], ["M9", 399.2, 44.0], ["M9", 399.2, 46.0], ["M9", 399.2, 48.0],
  ["M9", 399.2, 50.0], ["M9", 399.2, 52.0], ["M9", 399.2, 54.0], ["M9", 399.2, 56.0],
  ["M9", 399.2, 58.0], ["M9", 399.2, 92.0], ["M9", 399.2, 94.0], ["M9", 399.2, 96.0],
  ["M9", 399.2, 98.0], ["M9", 399.2, 100.0], ["M9", 399.2, 102.0], ["M9", 399.2, 104.0],
  ["M9", 399.2, 106.0], ["M9", 399.2, 108.0], ["M9", 399.2, 142.0], ["M9", 399.2, 144.0],
  ["M9", 399.2, 146.0], ["M9", 399.2, 148.0], ["M9", 399.2, 150.0], ["M9", 399.2, 152.0],
  ["M9", 399.2, 154.0], ["M9", 399.2, 156.0], ["M9", 399.2, 158.0], ["M9", 399.2, 192.0],
  ["M9", 399.2, 194.0], ["M9", 399.2, 196.0], ["M9", 399.2, 198.0], ["M9", 399.2, 200.0],
  ["M9", 399.2, 202.0], ["M9", 399.2, 204.0], ["M9", 399.2, 206.0], ["M9", 399.2, 208.0],
  ["M9", 449.2, 42.0], ["M9", 449.2, 44.0], ["M9", 449.2, 46.0], ["M9", 449.2, 48.0],
  ["M9", 449.2, 50.0], ["M9", 449.2, 52.0], ["M9", 449.2, 54.0], ["M9", 449.2, 56.0],
  ["M9", 449.2, 58.0], ["M9", 449.2, 92.0], ["M9", 449.2, 94.0], ["M9", 449.2, 96.0],
  ["M9", 449.2, 98.0], ["M9", 449.2, 100.0], ["M9", 449.2, 102.0], ["M9", 449.2, 104.0],
  ["M9", 449.2, 106.0], ["M9", 449.2, 108.0], ["M9", 449.2, 142.0], ["M9", 449.2, 144.0],
  ["M9", 449.2, 146.0], ["M9", 449.2, 148.0], ["M9", 449.2, 150.0], ["M9", 449.2, 152.0],
  ["M9", 449.2, 154.0], ["M9", 449.2, 156.0], ["M9", 449.2, 158.0], ["M9", 449.2, 192.0],
  ["M9", 449.2, 194.0], ["M9", 449.2, 196.0], ["M9", 449.2, 198.0], ["M9", 449.2, 200.0],
  ["M9", 449.2, 202.0], ["M9", 449.2, 204.0], ["M9", 449.2, 206.0], ["M9", 449.2, 208.0],
  ["M9", 499.2, 42.0], ["M9", 499.2, 44.0], ["M9", 499.2, 46.0], ["M9", 499.2, 48.0],
  ["M9", 499.2, 50.0], ["M9", 499.2, 52.0], ["M9", 499.2, 54.0], ["M9", 499.2, 56.0],
  ["M9", 499.2, 58.0], ["M9", 499.2, 92.0], ["M9", 499.2, 94.0], ["M9", 499.2, 96.0],
  ["M9", 499.2, 98.0], ["M9", 499.2, 100.0], ["M9", 499.2, 102.0], ["M9", 499.2, 104.0],
  ["M9", 499.2, 106.0], ["M9", 499.2, 108.0], ["M9", 499.2, 142.0], ["M9", 499.2, 144.0],
  ["M9", 499.2, 146.0], ["M9", 499.2, 148.0], ["M9", 499.2, 150.0], ["M9", 499.2, 152.0],
  ["M9", 499.2, 154.0], ["M9", 499.2, 156.0], ["M9", 499.2, 158.0], ["M9", 499.2, 192.0],
  ["M9", 499.2, 194.0], ["M9", 499.2, 196.0], ["M9", 499.2, 198.0], ["M9", 499.2, 200.0],
  ["M9", 499.2, 202.0], ["M9", 499.2, 204.0], ["M9", 499.2, 206.0], ["M9", 499.2, 208.0],
  ["M9", 549.2, 42.0], ["M9", 549.2, 44.0], ["M9", 549.2, 46.0], ["M9", 549.2, 48.0],
  ["M9", 549.2, 50.0], ["M9", 549.2, 52.0], ["M9", 549.2, 54.0], ["M9", 549.2, 56.0],
  ["M9", 549.2, 58.0], ["M9", 549.2, 92.0], ["M9", 549.2, 94.0], ["M9", 549.2, 96.0],
  ["M9", 549.2, 98.0], ["M9", 549.2, 100.0], ["M9", 549.2, 102.0], ["M9", 549.2, 104.0],
  ["M9", 549.2, 106.0], ["M9", 549.2, 108.0], ["M9", 549.2, 142.0], ["M9", 549.2, 144.0],
  ["M9", 549.2, 146.0], ["M9", 549.2, 148.0], ["M9", 549.2, 150.0], ["M9", 549.2, 152.0],
  ["M9", 549.2, 154.0], ["M9", 549.2, 156.0], ["M9", 549.2, 158.0], ["M9", 549.2, 192.0],
  ["M9", 549.2, 194.0], ["M9", 549.2, 196.0], ["M9", 549.2, 198.0], ["M9", 549.2, 200.0],
  ["M9", 549.2, 202.0], ["M9", 549.2, 204.0], ["M9", 549.2, 206.0], ["M9", 549.2, 208.0],
  ["M9", 599.2, 42.0], ["M9", 599.2, 44.0], ["M9", 599.2, 46.0], ["M9", 599.2, 48.0],
  ["M9", 599.2, 50.0], ["M9", 599.2, 52.0], ["M9", 599.2, 54.0], ["M9", 599.2, 56.0],
  ["M9", 599.2, 58.0], ["M9", 599.2, 92.0], ["M9", 599.2, 94.0], ["M9", 599.2, 96.0],
  ["M9", 599.2, 98.0], ["M9", 599.2, 100.0], ["M9", 599.2, 102.0], ["M9", 599.2, 104.0],
  ["M9", 599.2, 106.0], ["M9", 599.2, 108.0], ["M9", 599.2, 142.0], ["M9", 599.2, 144.0],
  ["M9", 599.2, 146.0], ["M9", 599.2, 148.0], ["M9", 599.2, 150.0], ["M9", 599.2, 152.0],
  ["M9", 599.2, 154.0], ["M9", 599.2, 156.0], ["M9", 599.2, 158.0], ["M9", 599.2, 192.0],
  ["M9", 599.2, 194.0], ["M9", 599.2, 196.0], ["M9", 599.2, 198.0], ["M9", 599.2, 200.0],
  ["M9", 599.2, 202.0], ["M9", 599.2, 204.0], ["M9", 599.2, 206.0], ["M9", 599.2, 208.0],
  ["M9", 649.2, 42.0], ["M9", 649.2, 44.0], ["M9", 649.2, 46.0], ["M9", 649.2, 48.0],
  ["M9", 649.2, 50.0], ["M9", 649.2, 52.0], ["M9", 649.2, 54.0], ["M9", 649.2, 56.0],
  ["M9", 649.2, 58.0], ["M9", 649.2, 92.0], ["M9", 649.2, 94.0], ["M9", 649.2, 96.0],
  ["M9", 649.2, 98.0], ["M9", 649.2, 100.0], ["M9", 649.2, 102.0], ["M9", 649.2, 104.0],
  ["M9", 649.2, 106.0], ["M9", 649.2, 108.0], ["M9", 649.2, 142.0], ["M9", 649.2, 144.0],
  ["M9", 649.2, 146.0], ["M9", 649.2, 148.0], ["M9", 649.2, 150.0], ["M9", 649.2, 152.0],
  ["M9", 649.2, 154.0], ["M9", 649.2, 156.0], ["M9", 649.2, 158.0], ["M9", 649.2, 192.0],
  ["M9", 649.2, 194.0], ["M9", 649.2, 196.0], ["M9", 649.2, 198.0], ["M9", 649.2, 200.0],
  ["M9", 649.2, 202.0], ["M9", 649.2, 204.0], ["M9", 649.2, 206.0], ["M9", 649.2, 208.0],
  ["M9", 699.2, 42.0], ["M9", 699.2, 44.0], ["M9", 699.2, 46.0], ["M9", 699.2, 48.0],
  ["M9", 699.2, 50.0], ["M9", 699.2, 52.0], ["M9", 699.2, 54.0], ["M9", 699.2, 56.0],
  ["M9", 699.2, 58.0], ["M9", 699.2, 92.0], ["M9", 699.2, 94.0], ["M9", 699.2, 96.0],
  ["M9", 699.2, 98.0], ["M9", 699.2, 100.0], ["M9", 699.2, 102.0], ["M9", 699.2, 104.0],
  ["M9", 699.2, 106.0], ["M9", 699.2, 108.0], ["M9", 699.2, 142.0], ["M9", 699.2, 144.0],
  ["M9", 699.2, 146.0], ["M9", 699.2, 148.0], ["M9", 699.2, 150.0], ["M9", 699.2, 152.0],
  ["M9", 699.2, 154.0], ["M9", 699.2, 156.0], ["M9", 699.2, 158.0], ["M9", 699.2, 192.0],
  ["M9", 699.2, 194.0], ["M9", 699.2, 196.0], ["M9", 699.2, 198.0], ["M9", 699.2, 200.0],
  ["M9", 699.2, 202.0], ["M9", 699.2, 204.0], ["M9", 699.2, 206.0], ["M9", 699.2, 208.0],
  ["M9", 749.2, 42.0], ["M9", 749.2, 44.0], ["M9", 749.2, 46.0], ["M9", 749.2, 48.0],
  ["M9", 749.2, 50.0], ["M9", 749.2, 52.0], ["M9", 749.2, 54.0], ["M9", 749.2, 56.0],
  ["M9", 749.2, 58.0], ["M9", 749.2, 92.0], ["M9", 749.2, 94.0], ["M9", 749.2, 96.0],
  ["M9", 749.2, 98.0], ["M9", 749.2, 100.0], ["M9", 749.2, 102.0], ["M9", 749.2, 104.0],
  ["M9", 749.2, 106.0], ["M9", 749.2, 108.0], ["M9", 749.2, 142.0], ["M9", 749.2, 144.0],
  ["M9", 749.2, 146.0], ["M9", 749.2, 148.0], ["M9", 749.2, 150.0], ["M9", 749.2, 152.0],
  ["M9", 749.2, 154.0], ["M9", 749.2, 156.0], ["M9", 749.2, 158.0], ["M9", 749.2, 192.0],
  ["M9", 749.2, 194.0], ["M9", 749.2, 196.0], ["M9", 749.2, 198.0], ["M9", 749.2, 200.0],
  ["M9", 749.2, 202.0], ["M9", 749.2, 204.0], ["M9", 749.2, 206.0], ["M9", 749.2, 208.0],
]
sources.VSS = [
  ["M9", 24.2, 17.0], ["M9", 24.2, 19.0], ["M9", 24.2, 21.0], ["M9", 24.2, 23.0],
  ["M9", 24.2, 25.0], ["M9", 24.2, 27.0], ["M9", 24.2, 29.0], ["M9", 24.2, 31.0],
  ["M9", 24.2, 33.0], ["M9", 24.2, 67.0], ["M9", 24.2, 69.0], ["M9", 24.2, 71.0],
  ["M9", 24.2, 73.0], ["M9", 24.2, 75.0], ["M9", 24.2, 77.0], ["M9", 24.2, 79.0],
  ["M9", 24.2, 81.0], ["M9", 24.2, 83.0], ["M9", 24.2, 117.0], ["M9", 24.2, 119.0],
  ["M9", 24.2, 121.0], ["M9", 24.2, 123.0], ["M9", 24.2, 125.0], ["M9", 24.2, 127.0],
  ["M9", 24.2, 129.0], ["M9", 24.2, 131.0], ["M9", 24.2, 133.0], ["M9", 24.2, 167.0],
  ["M9", 24.2, 169.0], ["M9", 24.2, 171.0], ["M9", 24.2, 173.0], ["M9", 24.2, 175.0],
  ["M9", 24.2, 177.0], ["M9", 24.2, 179.0], ["M9", 24.2, 181.0], ["M9", 24.2, 183.0],
  ["M9", 74.2, 17.0], ["M9", 74.2, 19.0], ["M9", 74.2, 21.0], ["M9", 74.2, 23.0],
  ["M9", 74.2, 25.0], ["M9", 74.2, 27.0], ["M9", 74.2, 29.0], ["M9", 74.2, 31.0],
  ["M9", 74.2, 33.0], ["M9", 74.2, 67.0], ["M9", 74.2, 69.0], ["M9", 74.2, 71.0],
  ["M9", 74.2, 73.0], ["M9", 74.2, 75.0], ["M9", 74.2, 77.0], ["M9", 74.2, 79.0],
  ["M9", 74.2, 81.0], ["M9", 74.2, 83.0], ["M9", 74.2, 117.0], ["M9", 74.2, 119.0],
  ["M9", 74.2, 121.0], ["M9", 74.2, 123.0], ["M9", 74.2, 125.0], ["M9", 74.2, 127.0],
  ["M9", 74.2, 129.0], ["M9", 74.2, 131.0], ["M9", 74.2, 133.0], ["M9", 74.2, 167.0],
  ["M9", 74.2, 169.0], ["M9", 74.2, 171.0], ["M9", 74.2, 173.0], ["M9", 74.2, 175.0],
  ["M9", 74.2, 177.0], ["M9", 74.2, 179.0], ["M9", 74.2, 181.0], ["M9", 74.2, 183.0],
  ["M9", 124.2, 17.0], ["M9", 124.2, 19.0], ["M9", 124.2, 21.0], ["M9", 124.2, 23.0],
  ["M9", 124.2, 25.0], ["M9", 124.2, 27.0], ["M9", 124.2, 29.0], ["M9", 124.2, 31.0],
  ["M9", 124.2, 33.0], ["M9", 124.2, 67.0], ["M9", 124.2, 69.0], ["M9", 124.2, 71.0],
  ["M9", 124.2, 73.0], ["M9", 124.2, 75.0], ["M9", 124.2, 77.0], ["M9", 124.2, 79.0],
  ["M9", 124.2, 81.0], ["M9", 124.2, 83.0], ["M9", 124.2, 117.0], ["M9", 124.2, 119.0],
  ["M9", 124.2, 121.0], ["M9", 124.2, 123.0], ["M9", 124.2, 125.0], ["M9", 124.2, 127.0],
  ["M9", 124.2, 129.0], ["M9", 124.2, 131.0], ["M9", 124.2, 133.0], ["M9", 124.2, 167.0],
  ["M9", 124.2, 169.0], ["M9", 124.2, 171.0], ["M9", 124.2, 173.0], ["M9", 124.2, 175.0],
  ["M9", 124.2, 177.0], ["M9", 124.2, 179.0], ["M9", 124.2, 181.0], ["M9", 124.2, 183.0],
  ["M9", 174.2, 17.0], ["M9", 174.2, 19.0], ["M9", 174.2, 21.0], ["M9", 174.2, 23.0],
  ["M9", 174.2, 25.0], ["M9", 174.2, 27.0], ["M9", 174.2, 29.0], ["M9", 174.2, 31.0],
  ["M9", 174.2, 33.0], ["M9", 174.2, 67.0], ["M9", 174.2, 69.0], ["M9", 174.2, 71.0],
  ["M9", 174.2, 73.0], ["M9", 174.2, 75.0], ["M9", 174.2, 77.0], ["M9", 174.2, 79.0],
  ["M9", 174.2, 81.0], ["M9", 174.2, 83.0], ["M9", 174.2, 117.0], ["M9", 174.2, 119.0],
  ["M9", 174.2, 121.0], ["M9", 174.2, 123.0], ["M9", 174.2, 125.0], ["M9", 174.2, 127.0],
  ["M9", 174.2, 129.0], ["M9", 174.2, 131.0], ["M9", 174.2, 133.0], ["M9", 174.2, 167.0],
  ["M9", 174.2, 169.0], ["M9", 174.2, 171.0], ["M9", 174.2, 173.0], ["M9", 174.2, 175.0],
  ["M9", 174.2, 177.0], ["M9", 174.2, 179.0], ["M9", 174.2, 181.0], ["M9", 174.2, 183.0],
  ["M9", 224.2, 17.0], ["M9", 224.2, 19.0], ["M9", 224.2, 21.0], ["M9", 224.2, 23.0],
  ["M9", 224.2, 25.0], ["M9", 224.2, 27.0], ["M9", 224.2, 29.0], ["M9", 224.2, 31.0],
  ["M9", 224.2, 33.0], ["M9", 224.2, 67.0], ["M9", 224.2, 69.0], ["M9", 224.2, 71.0],
  ["M9", 224.2, 73.0], ["M9", 224.2, 75.0], ["M9", 224.2, 77.0], ["M9", 224.2, 79.0],
  ["M9", 224.2, 81.0], ["M9", 224.2, 83.0], ["M9", 224.2, 117.0], ["M9", 224.2, 119.0],
  ["M9", 224.2, 121.0], ["M9", 224.2, 123.0], ["M9", 224.2, 125.0], ["M9", 224.2, 127.0],
  ["M9", 224.2, 129.0], ["M9", 224.2, 131.0], ["M9", 224.2, 133.0], ["M9", 224.2, 167.0],
  ["M9", 224.2, 169.0], ["M9", 224.2, 171.0], ["M9", 224.2, 173.0], ["M9", 224.2, 175.0],
  ["M9", 224.2, 177.0], ["M9", 224.2, 179.0], ["M9", 224.2, 181.0], ["M9", 224.2, 183.0],
  ["M9", 274.2, 17.0], ["M9", 274.2, 19.0], ["M9", 274.2, 21.0], ["M9", 274.2, 23.0],
  ["M9", 274.2, 25.0], ["M9", 274.2, 27.0], ["M9", 274.2, 29.0], ["M9", 274.2, 31.0],
  ["M9", 274.2, 33.0], ["M9", 274.2, 67.0], ["M9", 274.2, 69.0], ["M9", 274.2, 71.0],
  ["M9", 274.2, 73.0], ["M9", 274.2, 75.0], ["M9", 274.2, 77.0], ["M9", 274.2, 79.0],
  ["M9", 274.2, 81.0], ["M9", 274.2, 83.0], ["M9", 274.2, 117.0], ["M9", 274.2, 119.0],
  ["M9", 274.2, 121.0], ["M9", 274.2, 123.0], ["M9", 274.2, 125.0], ["M9", 274.2, 127.0],
  ["M9", 274.2, 129.0], ["M9", 274.2, 131.0], ["M9", 274.2, 133.0], ["M9", 274.2, 167.0],
  ["M9", 274.2, 169.0], ["M9", 274.2, 171.0], ["M9", 274.2, 173.0], ["M9", 274.2, 175.0],
  ["M9", 274.2, 177.0], ["M9", 274.2, 179.0], ["M9", 274.2, 181.0], ["M9", 274.2, 183.0],
  ["M9", 324.2, 17.0], ["M9", 324.2, 19.0], ["M9", 324.2, 21.0], ["M9", 324.2, 23.0],
  ["M9", 324.2, 25.0], ["M9", 324.2, 27.0], ["M9", 324.2, 29.0], ["M9", 324.2, 31.0],
  ["M9", 324.2, 33.0], ["M9", 324.2, 67.0], ["M9", 324.2, 69.0], ["M9", 324.2, 71.0],
  ["M9", 324.2, 73.0], ["M9", 324.2, 75.0], ["M9", 324.2, 77.0], ["M9", 324.2, 79.0],
  ["M9", 324.2, 81.0], ["M9", 324.2, 83.0], ["M9", 324.2, 117.0], ["M9", 324.2, 119.0],
  ["M9", 324.2, 121.0], ["M9", 324.2, 123.0], ["M9", 324.2, 125.0], ["M9", 324.2, 127.0],
  ["M9", 324.2, 129.0], ["M9", 324.2, 131.0], ["M9", 324.2, 133.0], ["M9", 324.2, 167.0],
  ["M9", 324.2, 169.0], ["M9", 324.2, 171.0], ["M9", 324.2, 173.0], ["M9", 324.2, 175.0],
  ["M9", 324.2, 177.0], ["M9", 324.2, 179.0], ["M9", 324.2, 181.0], ["M9", 324.2, 183.0],
  ["M9", 374.2, 17.0], ["M9", 374.2, 19.0], ["M9", 374.2, 21.0], ["M9", 374.2, 23.0],
  ["M9", 374.2, 25.0], ["M9", 374.2, 27.0], ["M9", 374.2, 29.0], ["M9", 374.2, 31.0],
  ["M9", 374.2, 33.0], ["M9", 374.2, 67.0], ["M9", 374.2, 69.0], ["M9", 374.2, 71.0],
  ["M9", 374.2, 73.0], ["M9", 374.2, 75.0], ["M9", 374.2, 77.0], ["M9", 374.2, 79.0],
  ["M9", 374.2, 81.0], ["M9", 374.2, 83.0], ["M9", 374.2, 117.0], ["M9", 374.2, 119.0],
  ["M9", 374.2, 121.0], ["M9", 374.2, 123.0], ["M9", 374.2, 125.0], ["M9", 374.2, 127.0],
  ["M9", 374.2, 129.0], ["M9", 374.2, 131.0], ["M9", 374.2, 133.0], ["M9", 374.2, 167.0],
  ["M9", 374.2, 169.0], ["M9", 374.2, 171.0], ["M9", 374.2, 173.0], ["M9", 374.2, 175.0],
  ["M9", 374.2, 177.0], ["M9", 374.2, 179.0], ["M9", 374.2, 181.0], ["M9", 374.2, 183.0],
  ["M9", 424.2, 17.0], ["M9", 424.2, 19.0], ["M9", 424.2, 21.0], ["M9", 424.2, 23.0],
  ["M9", 424.2, 25.0], ["M9", 424.2, 27.0], ["M9", 424.2, 29.0], ["M9", 424.2, 31.0],
  ["M9", 424.2, 33.0], ["M9", 424.2, 67.0], ["M9", 424.2, 69.0], ["M9", 424.2, 71.0],
  ["M9", 424.2, 73.0], ["M9", 424.2, 75.0], ["M9", 424.2, 77.0], ["M9", 424.2, 79.0],
  ["M9", 424.2, 81.0], ["M9", 424.2, 83.0], ["M9", 424.2, 117.0], ["M9", 424.2, 119.0],
  ["M9", 424.2, 121.0], ["M9", 424.2, 123.0], ["M9", 424.2, 125.0], ["M9", 424.2, 127.0],
  ["M9", 424.2, 129.0], ["M9", 424.2, 131.0], ["M9", 424.2, 133.0], ["M9", 424.2, 167.0],
  ["M9", 424.2, 169.0], ["M9", 424.2, 171.0], ["M9", 424.2, 173.0], ["M9", 424.2, 175.0],
  ["M9", 424.2, 177.0], ["M9", 424.2, 179.0], ["M9", 424.2, 181.0], ["M9", 424.2, 183.0],
  ["M9", 474.2, 17.0], ["M9", 474.2, 19.0], ["M9", 474.2, 21.0], ["M9", 474.2, 23.0],
  ["M9", 474.2, 25.0], ["M9", 474.2, 27.0], ["M9", 474.2, 29.0], ["M9", 474.2, 31.0],
  ["M9", 474.2, 33.0], ["M9", 474.2, 67.0], ["M9", 474.2, 69.0], ["M9", 474.2, 71.0],
  ["M9", 474.2, 73.0], ["M9", 474.2, 75.0], ["M9", 474.2, 77.0], ["M9", 474.2, 79.0],
  ["M9", 474.2, 81.0], ["M9", 474.2, 83.0], ["M9", 474.2, 117.0], ["M9", 474.2, 119.0],
  ["M9", 474.2, 121.0], ["M9", 474.2, 123.0], ["M9", 474.2, 125.0], ["M9", 474.2, 127.0],
  ["M9", 474.2, 129.0], ["M9", 474.2, 131.0], ["M9", 474.2, 133.0], ["M9", 474.2, 167.0],
  ["M9", 474.2, 169.0], ["M9", 474.2, 171.0], ["M9", 474.2, 173.0], ["M9", 474.2, 175.0],
  ["M9", 474.2, 177.0], ["M9", 474.2, 179.0], ["M9", 474.2, 181.0], ["M9", 474.2, 183.0],
  ["M9", 524.2, 17.0], ["M9", 524.2, 19.0], ["M9", 524.2, 21.0], ["M9", 524.2, 23.0],
  ["M9", 524.2, 25.0], ["M9", 524.2, 27.0], ["M9", 524.2, 29.0], ["M9", 524.2, 31.0],
  ["M9", 524.2, 33.0], ["M9", 524.2, 67.0], ["M9", 524.2, 69.0], ["M9", 524.2, 71.0],
  ["M9", 524.2, 73.0], ["M9", 524.2, 75.0], ["M9", 524.2, 77.0], ["M9", 524.2, 79.0],
  ["M9", 524.2, 81.0], ["M9", 524.2, 83.0], ["M9", 524.2, 117.0], ["M9", 524.2, 119.0],
  ["M9", 524.2, 121.0], ["M9", 524.2, 123.0], ["M9", 524.2, 125.0], ["M9", 524.2, 127.0],
  ["M9", 524.2, 129.0], ["M9", 524.2, 131.0], ["M9", 524.2, 133.0], ["M9", 524.2, 167.0],
  ["M9", 524.2, 169.0], ["M9", 524.2, 171.0], ["M9", 524.2, 173.0], ["M9", 524.2, 175.0],
  ["M9", 524.2, 177.0], ["M9", 524.2, 179.0], ["M9", 524.2, 181.0], ["M9", 524.2, 183.0],
  ["M9", 574.2, 17.0], ["M9", 574.2, 19.0], ["M9", 574.2, 21.0], ["M9", 574.2, 23.0],
  ["M9", 574.2, 25.0], ["M9", 574.2, 27.0], ["M9", 574.2, 29.0], ["M9", 574.2, 31.0],
  ["M9", 574.2, 33.0], ["M9", 574.2, 67.0], ["M9", 574.2, 69.0], ["M9", 574.2, 71.0],
  ["M9", 574.2, 73.0], ["M9", 574.2, 75.0], ["M9", 574.2, 77.0], ["M9", 574.2, 79.0],
  ["M9", 574.2, 81.0], ["M9", 574.2, 83.0], ["M9", 574.2, 117.0], ["M9", 574.2, 119.0],
  ["M9", 574.2, 121.0], ["M9", 574.2, 123.0], ["M9", 574.2, 125.0], ["M9", 574.2, 127.0],
  ["M9", 574.2, 129.0], ["M9", 574.2, 131.0], ["M9", 574.2, 133.0], ["M9", 574.2, 167.0],
  ["M9", 574.2, 169.0], ["M9", 574.2, 171.0], ["M9", 574.2, 173.0], ["M9", 574.2, 175.0],
  ["M9", 574.2, 177.0], ["M9", 574.2, 179.0], ["M9", 574.2, 181.0], ["M9", 574.2, 183.0],
  ["M9", 624.2, 17.0], ["M9", 624.2, 19.0], ["M9", 624.2, 21.0], ["M9", 624.2, 23.0],
  ["M9", 624.2, 25.0], ["M9", 624.2, 27.0], ["M9", 624.2, 29.0], ["M9", 624.2, 31.0],
  ["M9", 624.2, 33.0], ["M9", 624.2, 67.0], ["M9", 624.2, 69.0], ["M9", 624.2, 71.0],
  ["M9", 624.2, 73.0], ["M9", 624.2, 75.0], ["M9", 624.2, 77.0], ["M9", 624.2, 79.0],
  ["M9", 624.2, 81.0], ["M9", 624.2, 83.0], ["M9", 624.2, 117.0], ["M9", 624.2, 119.0],
  ["M9", 624.2, 121.0], ["M9", 624.2, 123.0], ["M9", 624.2, 125.0], ["M9", 624.2, 127.0],
  ["M9", 624.2, 129.0], ["M9", 624.2, 131.0], ["M9", 624.2, 133.0], ["M9", 624.2, 167.0],
  ["M9", 624.2, 169.0], ["M9", 624.2, 171.0], ["M9", 624.2, 173.0], ["M9", 624.2, 175.0],
  ["M9", 624.2, 177.0], ["M9", 624.2, 179.0], ["M9", 624.2, 181.0], ["M9", 624.2, 183.0],
  ["M9", 674.2, 17.0], ["M9", 674.2, 19.0], ["M9", 674.2, 21.0], ["M9", 674.2, 23.0],
  ["M9", 674.2, 25.0], ["M9", 674.2, 27.0], ["M9", 674.2, 29.0], ["M9", 674.2, 31.0],
  ["M9", 674.2, 33.0], ["M9", 674.2, 67.0], ["M9", 674.2, 69.0], ["M9", 674.2, 71.0],
  ["M9", 674.2, 73.0], ["M9", 674.2, 75.0], ["M9", 674.2, 77.0], ["M9", 674.2, 79.0],
  ["M9", 674.2, 81.0], ["M9", 674.2, 83.0], ["M9", 674.2, 117.0], ["M9", 674.2, 119.0],
  ["M9", 674.2, 121.0], ["M9", 674.2, 123.0], ["M9", 674.2, 125.0], ["M9", 674.2, 127.0],
  ["M9", 674.2, 129.0], ["M9", 674.2, 131.0], ["M9", 674.2, 133.0], ["M9", 674.2, 167.0],
  ["M9", 674.2, 169.0], ["M9", 674.2, 171.0], ["M9", 674.2, 173.0], ["M9", 674.2, 175.0],
  ["M9", 674.2, 177.0], ["M9", 674.2, 179.0], ["M9", 674.2, 181.0], ["M9", 674.2, 183.0],
  ["M9", 724.2, 17.0], ["M9", 724.2, 19.0], ["M9", 724.2, 21.0], ["M9", 724.2, 23.0],
  ["M9", 724.2, 25.0], ["M9", 724.2, 27.0], ["M9", 724.2, 29.0], ["M9", 724.2, 31.0],
  ["M9", 724.2, 33.0], ["M9", 724.2, 67.0], ["M9", 724.2, 69.0], ["M9", 724.2, 71.0],
  ["M9", 724.2, 73.0], ["M9", 724.2, 75.0], ["M9", 724.2, 77.0], ["M9", 724.2, 79.0],
  ["M9", 724.2, 81.0], ["M9", 724.2, 83.0], ["M9", 724.2, 117.0], ["M9", 724.2, 119.0],
  ["M9", 724.2, 121.0], ["M9", 724.2, 123.0], ["M9", 724.2, 125.0], ["M9", 724.2, 127.0],
  ["M9", 724.2, 129.0], ["M9", 724.2, 131.0], ["M9", 724.2, 133.0], ["M9", 724.2, 167.0],
  ["M9", 724.2, 169.0], ["M9", 724.2, 171.0], ["M9", 724.2, 173.0], ["M9", 724.2, 175.0],
  ["M9", 724.2, 177.0], ["M9", 724.2, 179.0], ["M9", 724.2, 181.0], ["M9", 724.2, 183.0],
]
