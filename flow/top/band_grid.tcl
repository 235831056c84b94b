# Band grid joins

# Join the band rails to M7 at every second strap of each supply only
# The vias of a stack and its metal patches on M3 to M6 go together.
# A via stack from M2 to M7 blocks M3 to M6 beside the lane pins, so the band
# keeps stacks only under VSS straps at 2.7 + 21.6 k um and VDD straps at
# 18.9 + 21.6 k um. Lanes stand 21.6 k um apart and leave their pins out of
# slots under exactly these straps, and each band rail still meets a strap
# of its supply every 21.6 um.
proc kpd_thin_band_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [kpd_band_span] band_low band_high
  set keep_pitch 21.6
  set keep {VSS 2.7 VDD 18.9}
  set tolerance 0.3
  foreach {name offset} $keep {
    set removed {}
    set kept 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [[$via getBottomLayer] getName]
          set stack {M2 M3 M4 M5 M6}
        } else {
          set layer [[$box getTechLayer] getName]
          set stack {M3 M4 M5 M6}
        }
        if {$layer ni $stack} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$y <= $band_low || $y >= $band_high} {
          continue
        }
        set phase [expr {fmod($x - $offset + 100 * $keep_pitch, $keep_pitch)}]
        if {$phase < $tolerance || $phase > $keep_pitch - $tolerance} {
          incr kept
        } else {
          lappend removed $box
        }
      }
    }
    foreach box $removed {
      odb::dbSBox_destroy $box
    }
    utl::info FLW 970 "band grid: $name keeps $kept stack shapes under every second strap and drops [llength $removed]"
    if {!$kept} {
      utl::error FLW 971 "band grid: no $name stack left in the band"
    }
  }
}
