# Clock leaves of late lane-boundary registers

# Registers of the top on either side of a lane's pix_, kp_ and cfg_ pins
# The lanes' clocks are set per lane against their hold slacks, and the band
# registers behind them hang on the register tree, whose leaves in the band
# spread by about 95 ps at SS (top-18). Flat timing of top-18-fix read
# g_config_port[6].u_config_port/answer_valid_out 51.8 ps after the mean of
# all registers, against 50 ps, and 45 ps after the top's own mean, against
# the 40 ps share that the top's port registers have of the window.
proc kpd_boundary_registers {} {
  set found [dict create]
  foreach lane [get_cells -filter "ref_name == kpd_lane" *] {
    foreach pin [get_pins -of_objects $lane] {
      if {![regexp {^(pix|kp|cfg)_} [get_property $pin lib_pin_name]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $pin -flat -startpoints_only]
      } else {
        set ends [get_fanout -from $pin -flat -endpoints_only]
      }
      foreach end $ends {
        if {[catch {get_cells -of_objects $end} cell] || $cell eq ""} {
          continue
        }
        if {[get_property $cell ref_name] eq "kpd_lane"} {
          continue
        }
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock ne ""} {
          dict set found [get_full_name $clock] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Late boundary registers at the slow corner
# Returns the top's mean, the latest boundary register's offset from it and
# a dict of the leaf buffers that drive registers more than limit ps after
# it, each with its latest offset. Arrivals are sign-off's, midway between
# early and late.
proc kpd_late_boundary {boundary limit corner} {
  set latencies [::clock_arrival::latencies {kpd_lane}]
  if {![dict exists $latencies clk]} {
    utl::error FLW 967 "clk reaches no register"
  }
  set arrivals [dict create]
  dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners $corner]} {
      utl::error FLW 968 "no $corner corner among [dict keys $corners]"
    }
    dict set arrivals [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set leaves [dict create]
  set worst -1e9
  foreach name $boundary {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set offset [expr {[dict get $arrivals $name] - $mean}]
    set worst [expr {max($worst, $offset)}]
    if {$offset <= $limit} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] 0]
    if {$driver eq ""} {
      utl::error FLW 976 "no driver on the clock net of $name"
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $offset} {
      dict set leaves $leaf $offset
    }
  }
  return [list $mean $worst $leaves]
}

# Give the leaf buffers of boundary registers later than the top's mean by
# more than limit ps at the slow corner their SLVT flavour
# A swap keeps the footprint and pins, so only the leaf's nets are routed
# again. Each round moves the mean a little, so the rounds go on until no
# leaf with a faster flavour is left late. Timing and the parasitics of the
# routed top must be loaded.
proc kpd_speed_late_leaves {limit {corner slow}} {
  set boundary [kpd_boundary_registers]
  if {![llength $boundary]} {
    utl::error FLW 969 "no register found at the lane boundaries"
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= 5} {incr round} {
    lassign [kpd_late_boundary $boundary $limit $corner] mean worst leaves
    puts [format "late leaves: round %d, top mean %.1f ps, latest of %d boundary registers %.1f ps after it, %d late leaves" \
      $round $mean [llength $boundary] $worst [dict size $leaves]]
    set count 0
    dict for {leaf offset} $leaves {
      set inst [$block findInst $leaf]
      set master [[$inst getMaster] getName]
      if {![regsub {_R$} $master _SL faster]} {
        puts [format "late leaves: %s (%s) at %.1f ps has no faster flavour" $leaf $master $offset]
        continue
      }
      set new [$db findMaster $faster]
      if {$new eq "NULL"} {
        utl::error FLW 977 "no master $faster"
      }
      $inst swapMaster $new
      incr count
      puts [format "late leaves: %s %s to %s, its registers up to %.1f ps after the mean" $leaf $master $faster $offset]
    }
    incr swapped $count
    if {!$count} {
      break
    }
  }
  puts "late leaves: $swapped leaves swapped"
  return $swapped
}
