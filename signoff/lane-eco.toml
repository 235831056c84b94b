include = "signoff/lane.limits.toml"
name = "lane-eco"

# Patched copy of the lane
# make eco-tree writes build/eco/tree from the committed tree and eco/arc12.patch.
design = "eco/lane.json"

# Memory models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan inputs held in simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
