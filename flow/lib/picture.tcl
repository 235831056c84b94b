# Layout picture data

# Writes one rectangle a line (kind, group, corners in um) for the die,
# the macros, the cells by their top-level instance, and the signal pins.
read_db $::env(KPD_PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(KPD_PICTURE_DATA) w]

# Write a rectangle
proc emit {out kind group box dbu} {
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $group \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

emit $out die die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit $out macro [$master getName] [$inst getBBox] $dbu
  } elseif {![$master isFiller] && ![string match "TAPCELL*" [$master getName]]} {
    set group [lindex [split [string map {\\ {}} [$inst getName]] "/."] 0]
    if {![string match "u_*" $group]} {
      set group other
    }
    emit $out cell $group [$inst getBBox] $dbu
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit $out pin [$bterm getName] $box $dbu
    }
  }
}
close $out
