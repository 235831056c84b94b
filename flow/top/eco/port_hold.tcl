# Hold margin of the core clock's input ports for flat timing
#
# The top's own timing counts the input budgets from the mean clock arrival
# of the top's registers, flat timing from the mean of all registers, the
# lanes' included, which at FF comes 9.1 ps earlier (top-19c with lane-7:
# m_axis_tready into u_egress/skid_data[30] reads +3.5 ps hold in the top's
# sign-off and -5.6 ps flat). The closing round met that with 8 ps more hold
# uncertainty on every register behind an input port, and its repair put the
# hold buffers on the stems that these paths share with the setup-critical
# ones (skid_data[63]: +3.9 ps setup at SS), so the threshold swaps that
# followed took the hold back.
#
# This stage works on the closed top, endpoint by endpoint: for each
# register input that an input port reaches with less than
# KPD_PORT_HOLD_TARGET ps of hold at FF, it puts a buffer on that path where
# it has left the setup-critical paths, and keeps it only while the setup
# slack through it at SS stays at KPD_PORT_HOLD_SETUP ps. Nothing else
# changes: new buffers are placed with every other cell locked, and only
# their nets are rerouted.
#
# The setup through a pin is judged before the new buffers are legalized
# and their nets extracted. On top-20, with a target of 27.8 ps (14 ps and
# the 13.8 ps by which the top's mean follows that of all registers), 375
# buffers went in and setup at SS came out at -20.1 ps on four paths from
# m_axis_tready: a buffer in front of an earlier one was legalized 27 ps of
# wire away and cost at least 32 ps more than judged. make now gives a base target
# of 6 ps and a setup floor of 20 ps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KPD_ROOT)/flow/lib/checks.tcl

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KPD_PORT_HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(KPD_PORT_HOLD_SPEF)
}
set ::clock_tree_built 1
kpd_read_sdc_strict $::env(KPD_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set target $::env(KPD_PORT_HOLD_TARGET)
set setup_floor $::env(KPD_PORT_HOLD_SETUP)

# Raise the target by what flat timing's reference lies before the top's
# Flat timing counts the input budgets from the mean clock arrival of all
# registers, the lanes' included, the top's own timing from that of the
# top's registers. The lanes' registers arrive at each lane pin plus the
# lane's mean from its pin, written beside its views. top-20's closed top
# read +2.0 ps of hold at FF here and -14.9 ps flat on m_axis_tready into
# the skid buffer, with the top's mean 14.1 ps after that of all registers.
source $::env(KPD_ROOT)/flow/top/eco/clock_balance.tcl
set lanes {}
foreach inst [get_cells -filter "ref_name == kpd_lane" *] {
  lappend lanes [get_full_name $inst]
}
set hold_view [kpd_read_view_clock $::env(KPD_PORT_HOLD_VIEWS)/kpd_lane_fast.clock]
lassign [kpd_balance_arrivals $lanes {slow fast}] top_arrivals pin_arrivals
set top_values [dict values [dict get $top_arrivals fast]]
set total [tcl::mathop::+ {*}$top_values]
set count [llength $top_values]
dict for {lane arrival} [dict get $pin_arrivals fast] {
  set total [expr {$total + [dict get $hold_view registers] * ($arrival + [dict get $hold_view mean])}]
  incr count [dict get $hold_view registers]
}
set flat_mean [expr {$total / $count}]
set top_mean [kpd_mean_of $top_values]
set offset [expr {max(0.0, $top_mean - $flat_mean)}]
utl::info FLW 908 [format "port hold: at FF the top's registers arrive at %.1f ps on average, all registers at %.1f ps; target %.1f + %.1f ps" \
  $top_mean $flat_mean $target $offset]
set target [expr {$target + $offset}]
# Buffers with the setup each costs at SS, with its pin, as tried: the
# regular-threshold BUFx2 gives the most hold, the SLVT one serves pins
# with less setup room
set buffer_cells {{BUFx2_ASAP7_75t_R 25} {BUFx2_ASAP7_75t_SL 14}}
set hold_corner [lindex $::env(CORNERS) end]
set setup_corner [lindex $::env(CORNERS) 0]
foreach item $buffer_cells {
  if {[get_lib_cells -quiet */[lindex $item 0]] eq ""} {
    utl::error FLW 997 "port hold: no Liberty cell [lindex $item 0]"
  }
}

set ports [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid
  m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]

# Pins of standard-cell registers only: an endpoint may also be a lane
# input pin or an output port, which this stage leaves alone
proc is_register_pin {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

# Register inputs that the ports reach with less than the target at FF,
# as a dictionary of pin name to hold slack
proc short_ends {} {
  global ports target hold_corner
  set ends [dict create]
  foreach path [find_timing_paths -from $ports -path_delay min -scenes $hold_corner \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![is_register_pin $pin]} {
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# Worst setup slack at SS into one pin, over every path
proc setup_slack {pin} {
  global setup_corner
  set paths [find_timing_paths -to [get_pins $pin] -path_delay max -scenes $setup_corner]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_ends {stage} {
  set ends [short_ends]
  puts "port hold: $stage: [dict size $ends] register inputs below the target"
  foreach pin [lsort [dict keys $ends]] {
    puts [format "port hold:   %-48s hold %6.1f ps  setup %6.1f ps" $pin [dict get $ends $pin] [setup_slack $pin]]
  }
  return $ends
}

# Report each corner and collect what fails
proc report_corners {stage} {
  set failures {}
  puts "port hold: $stage"
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "port hold: %-5s setup %7.1f ps  TNS %8.1f ps  hold %7.1f ps  TNS %8.1f ps" $corner \
      $setup [total_negative_slack -corner $corner -max] $hold [total_negative_slack -corner $corner -min]]
    if {$setup < 0} {
      lappend failures "setup/$corner"
    }
    if {$hold < 0} {
      lappend failures "hold/$corner"
    }
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -corner $corner -$check -violators -digits 1
      set text [string trim [sta::redirect_string_end]]
      if {$text ne ""} {
        puts $text
        lappend failures "$check/$corner"
      }
    }
  }
  return $failures
}

report_corners "closed top, its parasitics"
set ends [report_ends "closed top"]
if {![dict size $ends]} {
  utl::info FLW 998 "port hold: every register input behind the ports meets $target ps at FF; the result is the closed top, unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {

  # Buffer the hold paths where they branch off the setup-critical ones
  # For each short register input, the buffer goes in front of the input
  # pin on its worst hold path that has the most setup slack through it:
  # the pins near the port carry the paths of the setup-critical registers
  # too (m_axis_tready's input buffer: +4.4 ps at SS), a private branch
  # near the register has tens of picoseconds.
  #
  # A round picks its pins on the round's start timing and then puts all
  # its buffers. A net that gains or loses a pin loses its parasitics in the
  # timer, which would make its other loads look early and fast, so the
  # round reads the extraction again before it judges: the old nets get
  # back their wires, and only the new nets, a few micrometres each, stay
  # without parasitics until the extraction below. A buffer stays only
  # while the setup slack through its pin keeps the floor; otherwise it
  # comes out again and that pin is not tried again.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  set_routing_layers -clock M4-M6
  global_route -start_incremental

  # Input pins of the worst hold path from the ports into a pin, with the
  # setup slack through each, most first. The names are taken before any
  # slack, since a timing update drops the path.
  proc branch_pins {end} {
    global ports hold_corner
    set path [lindex [find_timing_paths -from $ports -to [get_pins $end] -path_delay min -scenes $hold_corner] 0]
    set names {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        lappend names [get_full_name $pin]
      }
    }
    set pins {}
    foreach name $names {
      lappend pins [list $name [get_property [get_pins $name] slack_max]]
    }
    return [lsort -real -decreasing -index 1 $pins]
  }

  proc read_extraction {} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(KPD_PORT_HOLD_SPEF)
    }
  }

  # Take a buffer out again
  proc undo_buffer {pin buffer} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set new_net [$iterm getNet]
    set old_net [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
  }

  # A regular-threshold BUFx2 and its pin cost 13 to 37 ps of setup at SS
  # (top-19c); a pin is tried with the cell's cost above the floor, and the
  # floor judges after
  set refused [dict create]
  set stopped [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set ends [short_ends]
    set order {}
    dict for {end slack} $ends {
      lappend order [list $end $slack]
    }
    set picks {}
    set taken [dict create]
    foreach item [lsort -real -index 1 $order] {
      set end [lindex $item 0]
      if {[dict exists $stopped $end]} {
        continue
      }
      set pick ""
      set candidates [branch_pins $end]
      foreach item $buffer_cells {
        lassign $item cell cost
        foreach candidate $candidates {
          lassign $candidate pin setup
          if {[dict exists $refused "$pin $cell"] || $setup < $setup_floor + $cost} {
            continue
          }
          set pick [list $end $pin $setup $cell]
          break
        }
        if {$pick ne ""} {
          break
        }
      }
      if {$pick eq ""} {
        dict set stopped $end 1
      } elseif {![dict exists $taken [lindex $pick 1]]} {
        dict set taken [lindex $pick 1] 1
        lappend picks $pick
      }
    }
    if {![llength $picks]} {
      break
    }

    # Put the round's buffers
    set placed {}
    foreach pick $picks {
      lassign $pick end pin setup cell
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 999 "port hold: no pin $pin in the database"
      }
      lassign [$iterm getAvgXY] ok x y
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_hold -net_name port_hold_net
      lappend placed [list $end $pin $setup $cell [[[$iterm getNet] getFirstOutput] getInst]]
    }
    read_extraction

    # Judge each buffer by the setup slack through its pin
    set kept 0
    set undone 0
    foreach item $placed {
      lassign $item end pin setup cell buffer
      set after [get_property [get_pins $pin] slack_max]
      if {$after < $setup_floor} {
        dict set refused "$pin $cell" $after
        undo_buffer $pin $buffer
        incr undone
      } else {
        puts [format "port hold: round %d, %s: %s %s at %s, setup through it %.1f -> %.1f ps" \
          $round $end $cell [$buffer getName] $pin $setup $after]
        incr kept
      }
    }
    if {$undone} {
      read_extraction
    }
    puts "port hold: round $round kept $kept buffers, took out $undone"
  }
  dict for {key setup} $refused {
    lassign $key pin cell
    puts [format "port hold: no %s at %s, setup through it would be %.1f ps" $cell $pin $setup]
  }
  dict for {end x} $stopped {
    puts "port hold: $end has no branch pin left with setup room for a buffer"
  }

  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_insts $inst
    }
  }
  report_ends "after [llength $new_insts] buffers, new nets unextracted"

  # Legalize the new buffers with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute the nets of the new buffers
  set touched_nets {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched_nets $net
      }
    }
  }
  set touched_nets [lsort -unique $touched_nets]
  foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "port hold: [llength $new_insts] buffers, [llength $touched_nets] nets rerouted"
  source $::env(KPD_ROOT)/flow/lib/route_stops.tcl
  kpd_reroute_stops $::env(KPD_ROUTE_STOPS)
  global_route -end_incremental -allow_congestion
  kpd_detailed_route $::env(KPD_ROUTE_STOPS) $::env(REPORTS_DIR)/6_0_port_hold_drc.rpt
  if {![design_is_routed]} {
    utl::error FLW 984 "port hold: the route left nets unrouted"
  }

  # Fill and connect supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Write the database before extraction, which drops the router's patches
  write_db $::env(RESULTS_DIR)/6_1_fill.odb

  # Extract and report the result
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_port_hold.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_port_hold.spef
  }
  set failures [report_corners "after the buffers, extracted"]
  report_ends "after the buffers, extracted"
  if {[llength $failures]} {
    utl::warn FLW 985 "port hold: failing after the buffers: [join $failures {, }]"
  }
}
