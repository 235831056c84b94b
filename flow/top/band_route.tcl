# Band measurement route

# A global route of the top with congestion allowed, from the database after
# the tree, so that the band's crossing and overflow can be counted while the
# flow's own global route does not converge.
read_db $::env(KPD_CTS_ODB)

# Route the clock nets with the default rule, so that the router does not
# start a new round each time it drops one clock net's wide rule
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route as the flow does, with ten extra iterations
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(KPD_BAND_DIR)/congestion.rpt
write_db $::env(KPD_BAND_DIR)/band_route.odb
