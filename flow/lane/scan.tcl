# Lane scan chains

source $::env(KPD_SETUP)

# Stitch four chains by location
set chains 4
set registers [kpd_scan_order [kpd_scan_registers clk] $chains 2.7]
set length [expr {int(ceil(double([llength $registers]) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $registers [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  kpd_stitch_chain "scan_in\[$chain\]" [kpd_register_elements $members] "scan_out\[$chain\]"
}

# Every scan flip-flop must now be on a chain
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose} {
  utl::error FLW 942 "$loose scan flip-flops are on no chain"
}
