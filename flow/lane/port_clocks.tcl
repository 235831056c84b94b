# Port register clocks

# Move each port register whose clock arrives far from the mean to a nearby
# leaf of the same clock gate nearer the mean
# The lane's port registers must sit within 35 ps of the mean register clock
# arrival, so that lane and top together stay within the 50 ps port-register
# limit. The tree builder balances leaves, not port registers, and lane-6b
# left one (u_region/entry[24]) 64 ps early at sign-off.
# Gate or port that a clock net comes from, through buffers
proc kpd_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Delay an early register's clock with buffers beside it
# A register whose gate has no leaf near the mean gets its own leaf, one
# buffer at a time, until it arrives within the limit.
set ::kpd_clock_delays 0
proc kpd_delay_clock {cell arrival mean limit x y} {
  set name [get_full_name $cell]
  if {$arrival > $mean} {
    utl::warn FLW 980 [format "port register %s at %.1f ps is late against the mean %.1f ps, and no leaf of its gate is nearer" $name $arrival $mean]
    return
  }
  set start $arrival
  for {set count 0} {$count < 6 && $mean - $arrival > $limit} {incr count} {
    incr ::kpd_clock_delays
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins -of_objects $cell -filter "name==CLK"] -location [list $x $y] \
      -buffer_name clkdelay_$::kpd_clock_delays -net_name clkdelay_net_$::kpd_clock_delays
    estimate_parasitics -placement
    set arrival [get_property [get_pins -of_objects $cell -filter "name==CLK"] arrival_max_rise]
  }
  utl::info FLW 983 [format "port register %s at %.1f ps, mean %.1f ps: %d clock buffers, now %.1f ps" $name $start $mean $count $arrival]
}

proc kpd_balance_port_clocks {limit reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Mean arrival over all register clock pins
  set clock_pins [all_registers -clock_pins]
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $clock_pins]}]

  # Leaves: clock nets that drive register clock pins, with their arrival
  set leaves {}
  foreach pin $clock_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $leaves $net]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set box [[$driver getInst] getBBox]
      dict set leaves $net [list [get_property $pin arrival_max_rise] [kpd_clock_source $net] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }

  # Port registers: launched toward an output or captured from an input, the
  # chain ends among them
  set data_inputs [get_ports {cfg_* pix_* kp_credit lane_id* scan_in*}]
  set data_outputs [get_ports {cfg_rvalid cfg_rdata* pix_credit kp_* scan_out*}]
  set ports {}
  foreach cell [get_fanin -to $data_outputs -startpoints_only -flat -only_cells] {
    dict set ports [get_full_name $cell] $cell
  }
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    dict set ports [get_full_name $cell] $cell
  }

  # Move the outliers
  set moved 0
  dict for {name cell} $ports {
    if {[llength $cell] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [set clock_pin [$inst findITerm CLK]] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins -of_objects $cell -filter "name==CLK"] arrival_max_rise]
    if {abs($arrival - $mean) <= $limit} {
      continue
    }
    set source [kpd_clock_source [$clock_pin getNet]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best ""
    set best_error [expr {abs($arrival - $mean)}]
    dict for {net leaf} $leaves {
      lassign $leaf leaf_arrival leaf_source leaf_x leaf_y
      if {$leaf_source ne $source || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
        continue
      }
      if {abs($leaf_arrival - $mean) < $best_error} {
        set best $net
        set best_error [expr {abs($leaf_arrival - $mean)}]
      }
    }
    if {$best eq "" || $best_error > $limit} {
      kpd_delay_clock $cell $arrival $mean $limit $x $y
      continue
    }
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    utl::info FLW 981 [format "port register %s at %.1f ps, mean %.1f ps: moved from %s to %s (%.1f ps)" \
      $name $arrival $mean [$old getName] [$best getName] [lindex [dict get $leaves $best] 0]]
  }
  utl::info FLW 982 [format "%d of %d port registers moved to leaves within %.0f ps of the mean %.1f ps" $moved [dict size $ports] $limit $mean]
}
