# Register tree against the lanes' registers, on the routed top
#
# Flat timing counts the port budgets and the port-register window from the
# mean clock arrival of all registers, 93% of which sit in the lanes. The
# clock step after the tree builder (flow/top/lane_clock.tcl) delays the
# register tree by whole BUFx24 steps until the hold slacks at the lane pins
# even out on the lanes' views, with placement parasitics. In the clean
# build that left the top's registers 50 ps before the lanes' at SS (mean
# 741.7 against 791.5 ps): flat setup missed by 33.9 ps on m_axis_tready,
# whose budget counts from the lanes' mean, and the port registers spread
# over 100.3 ps against 50.
#
# This step works on the routed top with its extraction. The lanes'
# registers arrive at each lane's clock pin plus the lane's own mean from
# that pin (flow/lib/view_clock.tcl, beside the lane's views). The lane
# pins are first evened out with steps behind the early lanes' leaf
# buffers. Then BUFx24 steps go into the register tree's delay chain one
# at a time, and each number of steps, with up to three buffers of the
# chain in their SLVT flavour, is timed at SS and FF for the two figures
# that flat timing holds to the window: each lane's boundary registers
# against the top's registers at that lane, and every boundary register
# against the mean of all registers. The setting with the smallest worse
# figure stays. Timing and the parasitics of the routed top must be
# loaded; call it before any other change to the clock nets.

# One figure file of the lane's view folder, as a dictionary
proc kpd_read_view_clock {path} {
  if {![file exists $path]} {
    utl::error FLW 949 "clock balance: no lane clock figures $path"
  }
  set figures [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\w+) ([-0-9.]+)$} [string trim $line] -> key value]} {
      dict set figures $key $value
    }
  }
  close $handle
  foreach key {registers mean boundary_mean boundary_min boundary_max} {
    if {![dict exists $figures $key]} {
      utl::error FLW 949 "clock balance: $path gives no $key"
    }
  }
  return $figures
}

# Clock pins of the top's registers at each lane's pix_, kp_ and cfg_ pins
proc kpd_boundary_by_lane {lanes} {
  set groups [dict create]
  foreach lane $lanes {
    set found [dict create]
    foreach pin [get_pins -of_objects [get_cells $lane]] {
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
    dict set groups $lane [dict keys $found]
  }
  return $groups
}

# Arrivals in ps at each corner: top registers by pin, and the lane pins
proc kpd_balance_arrivals {lanes corners} {
  set latencies [::clock_arrival::latencies {kpd_lane}]
  if {![dict exists $latencies clk]} {
    utl::error FLW 956 "clock balance: clk reaches no register"
  }
  set top [dict create]
  dict for {pin values} [dict get $latencies clk] {
    foreach corner $corners {
      if {![dict exists $values $corner]} {
        utl::error FLW 956 "clock balance: no $corner corner among [dict keys $values]"
      }
      dict set top $corner [get_full_name $pin] [expr {[dict get $values $corner] * 1e12}]
    }
  }
  set pins [dict create]
  foreach lane $lanes {
    set vertex [lindex [[get_pins $lane/clk] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    foreach corner $corners {
      if {![dict exists $found clk $corner]} {
        utl::error FLW 956 "clock balance: no $corner arrival at $lane/clk"
      }
      dict set pins $corner $lane [expr {[dict get $found clk $corner] * 1e12}]
    }
  }
  return [list $top $pins]
}

proc kpd_mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The two flat figures at one corner for a shift of the top's registers:
# the largest difference of the boundary means at a lane, and the farthest
# boundary register from the mean of all registers
proc kpd_balance_figures {top pins view groups shift} {
  set top_values [dict values $top]
  set top_count [llength $top_values]
  set lane_count [dict get $view registers]
  set total [expr {[tcl::mathop::+ {*}$top_values] + $shift * $top_count}]
  set count $top_count
  dict for {lane arrival} $pins {
    set total [expr {$total + $lane_count * ($arrival + [dict get $view mean])}]
    incr count $lane_count
  }
  set mean [expr {$total / $count}]
  set difference 0.0
  set farthest 0.0
  set where ""
  dict for {lane arrival} $pins {
    set side [lmap pin [dict get $groups $lane] {expr {[dict get $top $pin] + $shift}}]
    set lane_mean [expr {$arrival + [dict get $view boundary_mean]}]
    set difference [expr {max($difference, abs($lane_mean - [kpd_mean_of $side]))}]
    foreach value [list [tcl::mathfunc::min {*}$side] [tcl::mathfunc::max {*}$side] \
                     [expr {$arrival + [dict get $view boundary_min]}] [expr {$arrival + [dict get $view boundary_max]}]] \
            what {"earliest top" "latest top" "earliest lane" "latest lane"} {
      if {abs($value - $mean) > $farthest} {
        set farthest [expr {abs($value - $mean)}]
        set where "$what register at $lane"
      }
    }
  }
  return [list $difference $farthest $mean [kpd_mean_of $top_values] $where]
}

# Input pin behind the first buffer of the register tree's delay chain
# The clock root sits at the clock port on the die edge and drives the
# chain's first buffer in the band over about 113 um. A step put in front
# of that buffer takes its pin off the long net: read again, the net's
# extraction has no node for the new pin, so the trial timed the step
# without the wire (the clean build's first trial: 36 ps earlier at SS
# and 34 ps at FF than after routing, and 614 hold misses at FF after the
# repair). Steps go behind the first buffer instead, on the short net to
# the next one, so that every long net keeps its extraction.
proc kpd_register_tree_head {} {
  set block [ord::get_db_block]
  set root ""
  foreach inst [$block getInsts] {
    if {[string match clock_root* [$inst getName]]} {
      set root $inst
      break
    }
  }
  if {$root eq ""} {
    utl::error FLW 957 "clock balance: no clock root buffer"
  }
  set first {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $root && ![string match lane_clock_* [$inst getName]]} {
      lappend first $inst
    }
  }
  if {[llength $first] != 1} {
    utl::error FLW 957 "clock balance: the clock root drives [llength $first] register tree loads, one expected"
  }
  set first [lindex $first 0]
  set loads {}
  foreach iterm [[[$first findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $first} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 957 "clock balance: [$first getName] drives [llength $loads] loads, one expected"
  }
  return [lindex $loads 0]
}

# Read the routed extraction again
# A net that gains or loses a pin loses its parasitics in the timer; read
# again, the old nets get back their wires, and only the new nets, between
# buffers side by side, stay without.
proc kpd_balance_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::kpd_balance_spef
  }
}

# Put a BUFx24 in front of an input pin, beside it or beside the instance
# near; returns the new buffer
proc kpd_step_in_front {inst_name pin_name name {reread 1} {near ""}} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {$near ne ""} {
    lassign [[$near findITerm Y] getAvgXY] found x y
  }
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [get_pins $inst_name/$pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name $name
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  puts "clock balance: [$buffer getName] in front of $inst_name/$pin_name"
  if {$reread} {
    kpd_balance_extraction
  }
  return $buffer
}

# Put one BUFx24 step in front of the register tree; returns the new buffer
proc kpd_balance_step {number} {
  lassign [kpd_register_tree_head] inst_name pin_name
  return [kpd_step_in_front $inst_name $pin_name register_clock_balance_$number]
}

# Even out the lane clock pins
# The lane tree (flow/top/lane_clock.tcl) gives every lane the same depth,
# but in the clean build the lane pins arrived 40 ps apart at SS, from west
# to east (lanes 0 and 4 first, 3 and 7 last), and each lane's boundary
# registers follow their pin. A lane more than 10 ps before
# the latest gets a BUFx24 between its leaf buffer and its pin, beside the
# leaf; of the steps tried, the set that leaves the pins least apart stays
# and the rest come out again; two rounds. The net from the lane's column
# buffer to the leaf keeps its extraction. Returns the steps kept.
proc kpd_balance_lane_pins {lanes corners} {
  set block [ord::get_db_block]
  set kept 0
  for {set round 1} {$round <= 2} {incr round} {
    lassign [kpd_balance_arrivals $lanes $corners] top pins
    set arrivals [dict get $pins slow]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "clock balance: lane pins at slow, round $round: [join [lmap lane $lanes {format %s\ %.1f $lane [dict get $arrivals $lane]}] {, }] ps"
    set tried [dict create]
    foreach lane $lanes {
      set gap [expr {$latest - [dict get $arrivals $lane]}]
      if {$gap <= 10.0} {
        continue
      }
      set net [[[$block findInst $lane] findITerm clk] getNet]
      set leaf [[$net getFirstOutput] getInst]
      dict set tried $lane [list $gap [kpd_step_in_front $lane clk lane_clock_balance 0 $leaf]]
    }
    if {![dict size $tried]} {
      break
    }
    kpd_balance_extraction
    lassign [kpd_balance_arrivals $lanes $corners] top after
    set after [dict get $after slow]

    # Keep the set of tried steps that leaves the lane pins least apart
    set names [dict keys $tried]
    set best_set {}
    set best_spread 1e9
    for {set mask 0} {$mask < (1 << [llength $names])} {incr mask} {
      set chosen {}
      set values {}
      for {set index 0} {$index < [llength $names]} {incr index} {
        if {$mask & (1 << $index)} {
          lappend chosen [lindex $names $index]
        }
      }
      foreach lane $lanes {
        lappend values [dict get [expr {$lane in $chosen ? $after : $arrivals}] $lane]
      }
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      if {$spread < $best_spread - 0.05 || (abs($spread - $best_spread) <= 0.05 && [llength $chosen] < [llength $best_set])} {
        set best_spread $spread
        set best_set $chosen
      }
    }
    set before_values [dict values $arrivals]
    puts [format "clock balance: lane pins %.1f ps apart at slow, %.1f ps with the steps kept" \
      [expr {[tcl::mathfunc::max {*}$before_values] - [tcl::mathfunc::min {*}$before_values]}] $best_spread]
    set undone 0
    dict for {lane entry} $tried {
      lassign $entry gap buffer
      if {$lane in $best_set} {
        puts [format "clock balance: %s pin %.1f -> %.1f ps: step kept" $lane [dict get $arrivals $lane] [dict get $after $lane]]
        incr kept
      } else {
        puts [format "clock balance: %s pin %.1f, would be %.1f ps: step taken out" $lane [dict get $arrivals $lane] [dict get $after $lane]]
        kpd_balance_undo $buffer
        incr undone
      }
    }
    if {$undone} {
      kpd_balance_extraction
    }
    if {![llength $best_set]} {
      break
    }
  }
  lassign [kpd_balance_arrivals $lanes $corners] top pins
  foreach corner $corners {
    set values [dict values [dict get $pins $corner]]
    puts [format "clock balance: lane pins at %s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $kept
}

# Take the step out again
proc kpd_balance_undo {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Time the top as it stands and report both flat figures at each corner;
# returns the worse figure
proc kpd_balance_trial {lanes corners view groups label} {
  lassign [kpd_balance_arrivals $lanes $corners] top pins
  set worst 0.0
  set text {}
  foreach corner $corners {
    lassign [kpd_balance_figures [dict get $top $corner] [dict get $pins $corner] [dict get $view $corner] $groups 0.0] \
      difference farthest mean top_mean where
    set worst [expr {max($worst, $difference, $farthest)}]
    lappend text [format "%s: top %.1f ps, all %.1f ps, boundary means %.1f ps apart, farthest %.1f ps (%s)" \
      $corner $top_mean $mean $difference $farthest $where]
  }
  puts [format "clock balance: %s: %s; worse figure %.1f ps" $label [join $text {; }] $worst]
  return $worst
}

# Returns the number of steps put; slow lists clock pins that a later
# step hangs elsewhere, left out of the boundary figures, and spef is the
# routed extraction that timing has loaded
proc kpd_balance_register_tree {views slow spef {max_steps 8}} {
  set corners {slow fast}
  set ::kpd_balance_spef $spef
  set lanes {}
  foreach inst [get_cells -filter "ref_name == kpd_lane" *] {
    lappend lanes [get_full_name $inst]
  }
  if {[llength $lanes] != 8} {
    utl::error FLW 957 "clock balance: [llength $lanes] lanes, 8 expected"
  }
  set view [dict create]
  foreach corner $corners {
    dict set view $corner [kpd_read_view_clock $views/kpd_lane_$corner.clock]
  }
  set groups [kpd_boundary_by_lane $lanes]
  dict for {lane pins} $groups {
    set kept {}
    foreach pin $pins {
      if {$pin ni $slow} {
        lappend kept $pin
      }
    }
    if {![llength $kept]} {
      utl::error FLW 957 "clock balance: no top register at the boundary of $lane"
    }
    dict set groups $lane $kept
  }

  set lane_steps [kpd_balance_lane_pins $lanes $corners]

  # Try each number of steps, with up to three buffers of the chain in
  # their SLVT flavour
  # A whole BUFx24 step moves the top's registers about 30 ps at SS and
  # 17 ps at FF; an SLVT one moves them about 11 ps less at SS and 3 ps
  # less at FF, so the flavours set SS against FF at a finer grain. The
  # swaps keep every net. Each trial is timed as it stands.
  set db [ord::get_db]
  set regular [$db findMaster BUFx24_ASAP7_75t_R]
  set fast [$db findMaster BUFx24_ASAP7_75t_SL]
  if {$regular eq "NULL" || $fast eq "NULL"} {
    utl::error FLW 957 "clock balance: no BUFx24 master"
  }
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match register_clock_delay_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx24_ASAP7_75t_R"} {
      lappend chain $inst
    }
  }
  set buffers {}
  set best {0 0}
  set best_figure [kpd_balance_trial $lanes $corners $view $groups "0 steps"]
  set previous $best_figure
  for {set count 0} {$count <= $max_steps} {incr count} {
    if {$count} {
      lappend buffers [kpd_balance_step [expr {$count - 1}]]
    }
    set candidates [concat [lreverse $buffers] $chain]
    set figure ""
    for {set swaps 0} {$swaps <= min(3, [llength $candidates])} {incr swaps} {
      if {!$count && !$swaps} {
        set figure $best_figure
        continue
      }
      foreach inst [lrange $candidates 0 [expr {$swaps - 1}]] {
        $inst swapMaster $fast
      }
      set result [kpd_balance_trial $lanes $corners $view $groups "$count steps, $swaps of the chain SLVT"]
      foreach inst [lrange $candidates 0 [expr {$swaps - 1}]] {
        $inst swapMaster $regular
      }
      if {!$swaps} {
        set figure $result
      }
      if {$result < $best_figure - 0.05} {
        set best [list $count $swaps]
        set best_figure $result
      }
    }
    if {$count && $figure > $previous && $figure > $best_figure + 10.0} {
      break
    }
    set previous $figure
  }
  lassign $best count swaps
  set undone 0
  while {[llength $buffers] > $count} {
    kpd_balance_undo [lindex $buffers end]
    set buffers [lrange $buffers 0 end-1]
    incr undone
  }
  if {$undone} {
    kpd_balance_extraction
  }
  set swapped {}
  foreach inst [lrange [concat [lreverse $buffers] $chain] 0 [expr {$swaps - 1}]] {
    $inst swapMaster $fast
    lappend swapped [$inst getName]
  }
  set final [kpd_balance_trial $lanes $corners $view $groups "kept: $count steps, $swaps of the chain SLVT ($swapped)"]
  utl::info FLW 907 [format "clock balance: %d BUFx24 steps behind lane leaf buffers, %d in the register tree's delay chain, %d of its buffers SLVT, worse figure %.1f ps" \
    $lane_steps $count $swaps $final]
  return $count
}
