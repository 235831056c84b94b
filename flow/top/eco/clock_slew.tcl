# Clock slew repair at register pins

# Clock pins of registers whose clock edge is slower than limit ps
proc kpd_slow_clock_pins {limit} {
  set slow {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    lappend slow [list [get_full_name $pin] $slew]
  }
  return $slow
}

# Hang each register whose clock edge is too slow on a leaf buffer nearby
# The tree builder hangs a few registers directly on its branch nets, and
# a port-register leaf on the same net lengthens it (top-18:
# u_egress/prefer_east at 134 ps at TT against 60 ps, on a branch that
# reaches a port leaf 60 um away). A BUFx12f of its own beside the clock
# pin gave a sharp edge, but behind the slow branch: in the clean build the
# eight boundary registers so buffered came 33 to 89 ps after the top's
# mean at SS, six of them the latest of all
# (u_egress/g_edge[2].u_edge_buffer/tail[36]: 830.2 ps against 741.7), and
# set the flat port-register window. A leaf
# buffer of the register tree within 30 um that drives at most 20 clock
# pins takes the register instead, at the leaves' arrival; the nearest one
# wins. Only where none is near does the register get its own BUFx12f.
# The names of the nets whose pins change are listed in
# ::kpd_rehung_nets for the route. Timing and the parasitics of the
# routed top must be loaded.
proc kpd_rehang_slow_clock_pins {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend leaves [list $inst $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set rehung 0
  set buffered 0
  foreach entry [kpd_slow_clock_pins $limit] {
    lassign $entry name slew
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set old [$iterm getNet]
    set best ""
    set best_distance 30.0
    foreach leaf $leaves {
      lassign $leaf inst net leaf_x leaf_y
      if {$net eq $old} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      set sinks [expr {[llength [$net getITerms]] - 1}]
      if {$distance < $best_distance && $sinks < 20} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lassign $best inst net
      $iterm disconnect
      $iterm connect $net
      lappend ::kpd_rehung_nets [$old getName] [$net getName]
      incr rehung
      puts [format "clock slew: %s at %.1f ps, hung on %s %.1f um away" $name $slew [$inst getName] $best_distance]
    } else {
      set buffer clock_slew_[incr buffered]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $name] \
        -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
      puts [format "clock slew: %s at %.1f ps, no leaf near, buffered by %s" $name $slew $buffer]
    }
  }
  puts "clock slew: [expr {$rehung + $buffered}] register clock pins over $limit ps, $rehung hung on leaves, $buffered buffered"
  return [expr {$rehung + $buffered}]
}
