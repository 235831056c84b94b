# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the lanes' M6 supply pins in die coordinates
# Each lane pairs a VSS and a VDD strap 0.384 um apart every 5.4 um. The
# upper row is mirrored, so its pairs stand the other way up and at another
# phase of the pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_pitch 5.4
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set lane_width [lindex $::env(KPD_LANE_SIZE) 0]
set phases {}
array set lower_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kpd_lane"} {
    continue
  }
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        switch $orient {
          R0 { set centre [expr {$y + $centre}] }
          MX { set centre [expr {$y + $height - $centre}] }
          default { utl::error FLW 980 "lane [$inst getName] in $orient, not R0 or MX" }
        }
        set phase [expr {fmod($centre / $dbu, $strap_pitch)}]
        lappend phases $phase
        if {$orient eq "R0"} {
          set lower_row($name) $phase
        }
      }
    }
  }
}

# Place an M8 strap of each supply on either side of the lane straps
# M8 can't stand over both straps of a pair, so the M7 straps carry each
# pin's current at most 1.2 um to the M8 strap of its supply.
set m8_width 1.7
set m8_spacing [expr {$strap_pitch / 2 - $m8_width}]
set low [tcl::mathfunc::min {*}$phases]
set high [tcl::mathfunc::max {*}$phases]
if {$high - $low > $m8_width} {
  utl::error FLW 981 [format "lane straps spread over %.3f um of the pitch, more than one M8 strap" [expr {$high - $low}]]
}
set middle [expr {($low + $high) / 2}]
if {$lower_row(VSS) < $lower_row(VDD)} {
  set vss_centre [expr {$middle - $strap_pitch / 4}]
} else {
  set vss_centre [expr {$middle + $strap_pitch / 4}]
}
set m8_offset [expr {fmod($vss_centre - $core_low + 2 * $strap_pitch, $strap_pitch)}]
utl::info FLW 983 [format "M8 straps: VSS at %.3f um and VDD %.3f um above, every 5.4 um" [expr {$core_low + $m8_offset}] [expr {$strap_pitch / 2}]]

# Rails for the band and channel cells, M7 straps over the whole die, pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Add a pair of M7 straps on each lane's centre line
# Sign-off's drop analysis draws a lane's whole current from its M6 pins at
# the lane's centre line. Without these straps the current runs up to 3 um
# along each 0.288 um M6 pin to the next strap of its supply.
set lane_pitch [expr {$lane_width + [lindex $::env(KPD_TOP_GAPS) 1]}]
set centre [expr {$lane_width / 2}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $lane_pitch -offset [expr {$centre - 0.4}] -nets {VDD}
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $lane_pitch -offset [expr {$centre + 0.4}] -nets {VSS}

# Add M8 straps over the lane pins and M9 straps under the bumps
# M8 takes each lane pin's current near its M6-to-M7 via and spreads it
# sideways to the M9 straps. Straps of 1.7 um keep the 1.0 um
# spacing that the kit asks between wide wires. The M9 VSS straps stand at
# 4.2 + 10 k um and VDD at 9.2 + 10 k um, so every fifth one holds a column
# of bumps (signoff/top.toml).
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.7 -spacing 3.3 -pitch 10 -offset 4.2

# Vias
# Cuts between M6 and M7 (in the stacks from M2 too) and between M8 and M9
# are spread to meet the deck's via spacing, which pdngen's default arrays
# break (V6.S.1-2-3, 25,213 markers at top-13's sign-off).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lane pins on M6 meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells kpd_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
