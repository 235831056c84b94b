# Band grid joins

# Join the band rails to M7 wherever the lane pins leave room
# The vias of a stack and its metal patches on M3 to M6 go together.
# A via stack from M2 to M7 blocks M3 to M6 beside the lane pins, so a strap
# keeps its band stacks only where no lane pin stands within 1.5 um of it.
# Lanes stand 21.6 k um apart and leave their pins out of slots under VSS
# straps at 2.7 + 21.6 k um and VDD straps at 18.9 + 21.6 k um, so each band
# rail meets a strap of its supply at least every 21.6 um, and every 10.8 um
# between pin groups. With joins only at the slots, the rails between them
# dropped 12 mV at the band's clock buffers (top-17).
proc kpd_thin_band_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [kpd_band_span] band_low band_high
  set keep_pitch 21.6
  set keep {VSS 2.7 VDD 18.9}
  set tolerance 0.3
  set clearance 1.5

  # Collect the lane signal pins along the band
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kpd_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
      }
      set box [$iterm getBBox]
      lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set pins [lsort -real -unique $pins]
  if {![llength $pins]} {
    utl::error FLW 972 "band grid: no lane pin found"
  }

  foreach {name offset} $keep {
    set removed {}
    set kept 0
    set joins {}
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
        set slot [expr {$phase < $tolerance || $phase > $keep_pitch - $tolerance}]
        if {$slot || [kpd_pin_distance $pins $x] > $clearance} {
          incr kept
          dict set joins [format %.1f $x] 1
        } else {
          lappend removed $box
        }
      }
    }
    foreach box $removed {
      odb::dbSBox_destroy $box
    }
    set columns [lsort -real [dict keys $joins]]
    set span 0.0
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
      set span [expr {max($span, $right - $left)}]
    }
    utl::info FLW 970 [format "band grid: %s keeps %d stack shapes in %d columns, at most %.1f um apart, and drops %d" \
      $name $kept [llength $columns] $span [llength $removed]]
    if {!$kept} {
      utl::error FLW 971 "band grid: no $name stack left in the band"
    }
  }
}

# Distance from x to the nearest of a sorted list of pin positions
proc kpd_pin_distance {pins x} {
  set low 0
  set high [expr {[llength $pins] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $pins $middle] < $x} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [expr {min(abs($x - [lindex $pins $low]), abs($x - [lindex $pins $high]))}]
}
