# Band crossing report

# Counts the global-route guides that cross the vertical line through the
# die centre inside the band, by layer, against the tracks the band holds.
read_db $::env(KPD_GRT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

# Band between the lane rows
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_low [$die yMin]
set band_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kpd_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
puts [format "band_report: band from %.3f to %.3f um, centre line at x = %.3f um" \
  [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}] [expr {double($centre) / $dbu}]]

# Guides that cross the centre line within the band
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $centre && [$box xMax] > $centre && [$box yMax] > $band_low && [$box yMin] < $band_high} {
      dict set layers [[$guide getLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    dict lappend crossing $layer [$net getName]
  }
}

# Tracks across the band height on each horizontal layer
set total 0
set tracks_total 0
foreach layer {M2 M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks 0
  foreach y [$grid getGridY] {
    if {$y > $band_low && $y < $band_high} {
      incr tracks
    }
  }
  set used [expr {[dict exists $crossing $layer] ? [llength [dict get $crossing $layer]] : 0}]
  puts [format "band_report: %s %4d nets cross the band centre, %4d tracks, %5.1f%%" $layer $used $tracks [expr {100.0 * $used / $tracks}]]
  incr total $used
  if {$layer ne "M2"} {
    incr tracks_total $tracks
  }
}
puts [format "band_report: %d nets cross the band centre against %d tracks on M4 and M6" $total $tracks_total]

# Overflow of a congestion report by area: band, margins, channels, over lanes
if {[info exists ::env(KPD_CONGESTION)] && [file exists $::env(KPD_CONGESTION)]} {
  set lane_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kpd_lane"} {
      set box [$inst getBBox]
      lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set totals [dict create band {0 0} margins {0 0} channels {0 0} lanes {0 0}]
  set file [open $::env(KPD_CONGESTION)]
  set overflow 0
  while {[gets $file line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line -> overflow]} {
      continue
    }
    if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    set area channels
    if {$y > $band_low && $y < $band_high} {
      set area band
    } else {
      foreach lane $lane_boxes {
        lassign $lane lx0 ly0 lx1 ly1
        if {$x >= $lx0 && $x <= $lx1} {
          if {$y >= $ly0 && $y <= $ly1} {
            set area lanes
            break
          }
          set area margins
        }
      }
    }
    lassign [dict get $totals $area] cells sum
    dict set totals $area [list [incr cells] [expr {$sum + $overflow}]]
  }
  close $file
  dict for {area figures} $totals {
    puts [format "band_report: %-8s %6d congested gcells, overflow %7d" $area {*}$figures]
  }
}
