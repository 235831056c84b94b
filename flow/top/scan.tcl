# Top scan chains

source $::env(KPD_SETUP)

# Hand each core register to the nearest lane's chain
set lanes [kpd_find_numbered_macros kpd_lane u_lane 8]
set groups [dict create]
foreach inst [kpd_scan_registers clk] {
  lassign [$inst getLocation] x y
  set nearest 0
  set best Inf
  for {set lane 0} {$lane < 8} {incr lane} {
    set box [[lindex $lanes $lane] getBBox]
    set distance [expr {hypot($x - ([$box xMin] + [$box xMax]) / 2.0, $y - ([$box yMin] + [$box yMax]) / 2.0)}]
    if {$distance < $best} {
      set best $distance
      set nearest $lane
    }
  }
  dict lappend groups $nearest $inst
}

# Stitch chains 0 to 7: core registers, then the lane's four chains in turn
for {set lane 0} {$lane < 8} {incr lane} {
  set registers {}
  if {[dict exists $groups $lane]} {
    set registers [kpd_scan_order [dict get $groups $lane] 1 2.7]
  }
  set elements [kpd_register_elements $registers]
  set inst [lindex $lanes $lane]
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend elements [list [$inst findITerm "scan_in\[$chain\]"] [$inst findITerm "scan_out\[$chain\]"]]
  }
  kpd_stitch_chain "scan_in\[$lane\]" $elements "scan_out\[$lane\]"
}

# Stitch chain 8 through the APB registers
kpd_stitch_chain "scan_in\[8\]" [kpd_register_elements [kpd_scan_order [kpd_scan_registers pclk] 1 2.7]] "scan_out\[8\]"

# Every scan flip-flop must now be on a chain
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose} {
  utl::error FLW 952 "$loose scan flip-flops are on no chain"
}
