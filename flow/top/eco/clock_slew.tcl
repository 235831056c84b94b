# Clock slew repair at register pins

# Give each register whose clock edge is too slow a leaf buffer of its own
# The tree builder hangs a few registers directly on its branch nets, and
# a port-register leaf on the same net lengthens it (top-18:
# u_egress/prefer_east at 134 ps at TT against 60 ps, on a branch that
# reaches a port leaf 60 um away). A BUFx12f beside the register's clock
# pin gives it a sharp edge for about 20 ps of delay. Timing and the
# parasitics of the routed top must be loaded.
proc kpd_buffer_slow_clock_pins {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set slow {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    lappend slow [list $pin $slew]
  }
  foreach entry $slow {
    lassign $entry pin slew
    set name [get_full_name $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer clock_slew_[incr count]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "clock slew: %s at %.1f ps, buffered by %s" $name $slew $buffer]
  }
  puts "clock slew: $count register clock pins over $limit ps"
  return $count
}
