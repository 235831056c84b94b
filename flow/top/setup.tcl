# Top setup

foreach library {floorplan scan checks} {
  source $::env(KPD_ROOT)/flow/lib/$library.tcl
}

# Band, channel and margin widths, and the lane size, from the outline
lassign $::env(KPD_TOP_GAPS) ::kpd_band ::kpd_channel ::kpd_margin
lassign $::env(KPD_LANE_SIZE) ::kpd_lane_width ::kpd_lane_height

# Lower left corner of a lane; lanes 0 to 3 form the lower row, 4 to 7 the upper
proc kpd_lane_origin {lane} {
  set x [expr {($lane % 4) * ($::kpd_lane_width + $::kpd_channel)}]
  set y [expr {$lane < 4 ? $::kpd_margin : $::kpd_margin + $::kpd_lane_height + $::kpd_band}]
  return [list $x $y]
}

# Extent of the band and of the centre channel
proc kpd_band_span {} {
  set low [expr {$::kpd_margin + $::kpd_lane_height}]
  return [list $low [expr {$low + $::kpd_band}]]
}
proc kpd_centre_channel {} {
  set low [expr {2 * $::kpd_lane_width + $::kpd_channel}]
  return [list $low [expr {$low + $::kpd_channel}]]
}
