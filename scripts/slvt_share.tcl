# SLVT share of cells

# Usage: KPD_ODB=design.odb [KPD_SLVT_LIMIT=25] openroad -exit slvt_share.tcl
set limit [expr {[info exists ::env(KPD_SLVT_LIMIT)] ? $::env(KPD_SLVT_LIMIT) : 25.0}]

puts "slvt_share: reading $::env(KPD_ODB)"
read_db $::env(KPD_ODB)

# Count logic cells by threshold flavor, leaving out macros, taps, fill and decaps
set counts [dict create R 0 SL 0 L 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
      || [string match "TAPCELL*" $name] || [string match "DECAP*" $name] || [string match "FILLER*" $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|SL|L)$} $name -> flavor]} {
    set flavor other
  }
  dict incr counts $flavor
  incr total
}

if {!$total} {
  puts "slvt_share: FAIL, no cells found"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells: RVT %d, SLVT %d, LVT %d, other %d" $total \
  [dict get $counts R] [dict get $counts SL] [dict get $counts L] [dict get $counts other]]
if {$share > $limit} {
  puts [format "slvt_share: FAIL, %.2f%% of cells are SLVT, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "slvt_share: PASS, %.2f%% of cells are SLVT, limit %.0f%%" $share $limit]
