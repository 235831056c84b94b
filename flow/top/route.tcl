# Top global route

# Let every global route of the stage keep its last overflow, the incremental
# ones after repair too, which the flow runs without the stage's arguments.
# Their five extra iterations bound the time that each one takes.
rename global_route kpd_global_route
proc global_route {args} {
  if {"-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  if {"-end_incremental" in $args && "-congestion_iterations" ni $args} {
    lappend args -congestion_iterations 5
  }
  kpd_global_route {*}$args
}

# Keep clock nets on M4 to M6
# The tree was built for M5 wires, and the band's lower layers are the most
# crowded, so clock wires there would come out slower than planned.
set_routing_layers -clock M4-M6
