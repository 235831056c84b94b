# Top global route

# Let every global route of the stage keep its last overflow, the incremental
# ones after repair too, which the flow runs without the stage's arguments.
# They get the stage's ten extra iterations.
rename global_route kpd_global_route
proc global_route {args} {
  if {"-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  if {"-end_incremental" in $args && "-congestion_iterations" ni $args} {
    lappend args -congestion_iterations 10
  }
  kpd_global_route {*}$args
}

# Keep clock nets on M4 to M6
# The tree was built for M5 wires, and the band's lower layers are the most
# crowded, so clock wires there would come out slower than planned.
set_routing_layers -clock M4-M6

# Take the tree's non-default rule (double spacing) off the clock nets. In the
# full band the router dropped it from some trunk nets anyway (GRT-0273) and
# sent others round the lanes: clknet_1_1_1_clk kept it and had three times
# its pins' half-perimeter of wire (top-13).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 936 "non-default rule taken off $ndr_nets clock nets"
