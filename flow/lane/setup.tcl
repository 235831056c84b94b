# Lane setup

foreach library {floorplan scan checks} {
  source $::env(KPD_ROOT)/flow/lib/$library.tcl
}

# Logic column widths between the macro columns, west to east, as planned
set ::kpd_logic_shares {33 35 33}

# Column positions in micrometres, from the core outline
proc kpd_lane_columns {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [kpd_um [$core xMin]]
  set y0 [kpd_um [$core yMin]]
  set x1 [kpd_um [$core xMax]]
  set y1 [kpd_um [$core yMax]]
  set macro_width [kpd_um [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
  set buffer_height [kpd_um [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
  set site [kpd_um [[[lindex [$block getRows] 0] getSite] getWidth]]

  lassign $::kpd_logic_shares west middle east
  set shares [expr {double($west + $middle + $east)}]
  set free [expr {$x1 - $x0 - 4 * $macro_width}]
  set line01 [expr {$x0 + [kpd_snap [expr {$macro_width + $free * $west / $shares}] $site]}]
  set line23 [expr {$line01 + [kpd_snap [expr {$macro_width + $free * $middle / $shares}] $site]}]
  set score [expr {$x1 - $macro_width}]
  return [dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1 \
    macro_width $macro_width buffer_height $buffer_height \
    table_x $x0 line01_x $line01 line23_x $line23 score_x $score]
}
