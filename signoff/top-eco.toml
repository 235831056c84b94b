include = "signoff/top.limits.toml"
name = "top-eco"
# The flat top holds eight lanes, about 360,000 cells
patience = 2

# Patched copy of the top
# make eco-tree writes build/eco/tree from the committed tree and eco/arc12.patch.
design = "eco/top.json"

# Memory models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan inputs held in simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "kpd_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, through the lanes' own chains, whose scan inputs the RTL ties low"
