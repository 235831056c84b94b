include = "signoff/top.limits.toml"
design = "design.json"
# The flat top holds eight lanes, about 360,000 cells
patience = 2

[vars]
work = "build/top-closure3"
lane = "build/lane"
lane_final = "build/lane-closure"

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
gds = "$lane_final/results/asap7/kpd_lane/base/6_final.gds"
lib = { slow = "$lane/views/kpd_lane_slow.lib", typical = "$lane/views/kpd_lane_typical.lib", fast = "$lane/views/kpd_lane_fast.lib" }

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
from = ["u_lane*.kp_data"]
to = ["u_egress.g_edge[*].u_edge_buffer.data", "u_egress.g_edge[*].u_edge_buffer.tail"]
reason = "reserved record bits 28 to 13, 4 and 2 to 0, which the lane ties low, so no lane register drives them"

# Bumps on the M9 straps: VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0], ["M9", 25.0, 175.0],
  ["M9", 75.0, 25.0], ["M9", 75.0, 75.0], ["M9", 75.0, 125.0], ["M9", 75.0, 175.0],
  ["M9", 125.0, 25.0], ["M9", 125.0, 75.0], ["M9", 125.0, 125.0], ["M9", 125.0, 175.0],
  ["M9", 175.0, 25.0], ["M9", 175.0, 75.0], ["M9", 175.0, 125.0], ["M9", 175.0, 175.0],
  ["M9", 225.0, 25.0], ["M9", 225.0, 75.0], ["M9", 225.0, 125.0], ["M9", 225.0, 175.0],
  ["M9", 275.0, 25.0], ["M9", 275.0, 75.0], ["M9", 275.0, 125.0], ["M9", 275.0, 175.0],
  ["M9", 325.0, 25.0], ["M9", 325.0, 75.0], ["M9", 325.0, 125.0], ["M9", 325.0, 175.0],
  ["M9", 375.0, 25.0], ["M9", 375.0, 75.0], ["M9", 375.0, 125.0], ["M9", 375.0, 175.0],
  ["M9", 425.0, 25.0], ["M9", 425.0, 75.0], ["M9", 425.0, 125.0], ["M9", 425.0, 175.0],
  ["M9", 475.0, 25.0], ["M9", 475.0, 75.0], ["M9", 475.0, 125.0], ["M9", 475.0, 175.0],
  ["M9", 525.0, 25.0], ["M9", 525.0, 75.0], ["M9", 525.0, 125.0], ["M9", 525.0, 175.0],
  ["M9", 575.0, 25.0], ["M9", 575.0, 75.0], ["M9", 575.0, 125.0], ["M9", 575.0, 175.0],
  ["M9", 625.0, 25.0], ["M9", 625.0, 75.0], ["M9", 625.0, 125.0], ["M9", 625.0, 175.0],
  ["M9", 675.0, 25.0], ["M9", 675.0, 75.0], ["M9", 675.0, 125.0], ["M9", 675.0, 175.0],
  ["M9", 725.0, 25.0], ["M9", 725.0, 75.0], ["M9", 725.0, 125.0], ["M9", 725.0, 175.0],
  ["M9", 775.0, 25.0], ["M9", 775.0, 75.0], ["M9", 775.0, 125.0], ["M9", 775.0, 175.0],
  ["M9", 825.0, 25.0], ["M9", 825.0, 75.0], ["M9", 825.0, 125.0], ["M9", 825.0, 175.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 50.0, 100.0], ["M9", 50.0, 150.0], ["M9", 100.0, 50.0],
  ["M9", 100.0, 100.0], ["M9", 100.0, 150.0], ["M9", 150.0, 50.0], ["M9", 150.0, 100.0],
  ["M9", 150.0, 150.0], ["M9", 200.0, 50.0], ["M9", 200.0, 100.0], ["M9", 200.0, 150.0],
  ["M9", 250.0, 50.0], ["M9", 250.0, 100.0], ["M9", 250.0, 150.0], ["M9", 300.0, 50.0],
  ["M9", 300.0, 100.0], ["M9", 300.0, 150.0], ["M9", 350.0, 50.0], ["M9", 350.0, 100.0],
  ["M9", 350.0, 150.0], ["M9", 400.0, 50.0], ["M9", 400.0, 100.0], ["M9", 400.0, 150.0],
  ["M9", 450.0, 50.0], ["M9", 450.0, 100.0], ["M9", 450.0, 150.0], ["M9", 500.0, 50.0],
  ["M9", 500.0, 100.0], ["M9", 500.0, 150.0], ["M9", 550.0, 50.0], ["M9", 550.0, 100.0],
  ["M9", 550.0, 150.0], ["M9", 600.0, 50.0], ["M9", 600.0, 100.0], ["M9", 600.0, 150.0],
  ["M9", 650.0, 50.0], ["M9", 650.0, 100.0], ["M9", 650.0, 150.0], ["M9", 700.0, 50.0],
  ["M9", 700.0, 100.0], ["M9", 700.0, 150.0], ["M9", 750.0, 50.0], ["M9", 750.0, 100.0],
  ["M9", 750.0, 150.0], ["M9", 800.0, 50.0], ["M9", 800.0, 100.0], ["M9", 800.0, 150.0],
  ["M9", 850.0, 50.0], ["M9", 850.0, 100.0], ["M9", 850.0, 150.0],
]
