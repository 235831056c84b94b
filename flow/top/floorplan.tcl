# Top floorplan

source $::env(KPD_SETUP)

# Insert scan flip-flops
kpd_scan_replace

# Place the lanes around the band
# The upper row is mirrored about the x axis, so every lane's pins face the band.
set lanes [kpd_find_numbered_macros kpd_lane u_lane 8]
if {[llength [kpd_find_macros * *]] != 8} {
  utl::error FLW 950 "the top holds [llength [kpd_find_macros * *]] macros, not 8"
}
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [kpd_lane_origin $lane] x y
  kpd_place_macro [lindex $lanes $lane] $x $y [expr {$lane < 4 ? "R0" : "MX"}]
}

# Pins: pixels and clock south and records north at the centre channel, APB and test west at the band
set inset 1.0
lassign [kpd_centre_channel] low high
set centre [format "%.3f-%.3f" [expr {$low + $inset}] [expr {$high - $inset}]]
lassign [kpd_band_span] low high
set band [format "%.3f-%.3f" [expr {$low + $inset}] [expr {$high - $inset}]]
set_io_pin_constraint -region bottom:$centre -pin_names [kpd_port_names {s_axis_* clk rst_n}]
set_io_pin_constraint -region top:$centre -pin_names [kpd_port_names {m_axis_*}]
set_io_pin_constraint -region left:$band -pin_names [kpd_port_names {apb_* pclk presetn scan_*}]
utl::info FLW 951 "pin regions: pixels bottom:$centre, records top:$centre, APB and test left:$band"
