# Lane clock tree

source $::env(KPD_SETUP)
source $::env(KPD_ROOT)/flow/lib/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes [kpd_find_numbered_macros kpd_lane u_lane 8]
set trunk_cell BUFx24_ASAP7_75t_R

# Hold slack of a lane's data pins, outputs and inputs apart
# Outputs are launched by the lane and caught by band registers, and inputs
# the other way, so a later lane clock moves the two by the same amount in
# opposite directions. Reset, scan and the strapped lane number are left out.
proc kpd_lane_hold {lane} {
  set outputs 1e9
  set inputs 1e9
  foreach pin [$lane getITerms] {
    set name [[$pin getMTerm] getName]
    if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[regexp {^(clk|rst_n|scan_.*|lane_id.*)$} $name]} {
      continue
    }
    set slack [get_property [get_pins [$lane getName]/$name] slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    if {[$pin isOutputSignal]} {
      set outputs [expr {min($outputs, $slack)}]
    } else {
      set inputs [expr {min($inputs, $slack)}]
    }
  }
  return [list $outputs $inputs]
}

# Clock shift that evens out a lane's hold slacks, in ps
proc kpd_lane_shift {lane} {
  lassign [kpd_lane_hold $lane] outputs inputs
  return [expr {($inputs - $outputs) / 2.0}]
}

proc kpd_pin_location {name} {
  set pin [[ord::get_db_block] findITerm $name]
  lassign [$pin getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Band rail joins of each supply
proc kpd_join_columns {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [kpd_band_span] band_low band_high
  set columns {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$y > $band_low && $y < $band_high} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $columns]
}

proc kpd_nearest {values x} {
  set best 1e9
  foreach value $values {
    set best [expr {min($best, abs($value - $x))}]
  }
  return $best
}

# Move the band's large clock buffers beside rail joins
# A BUFx24 of the tree draws about 55 uA. Between two joins 21.6 um apart,
# along a pin group of the lanes, one of them raised the band rail's drop
# to 17.3 mV (2.5%) where the rest of the band read under 9 mV (top-17 with
# the denser joins). Each buffer moves to the place within 12 um that is
# nearest a join of both supplies, and the placer legalizes the rest.
proc kpd_buffers_to_joins {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [kpd_band_span] band_low band_high
  set vss [kpd_join_columns VSS]
  set vdd [kpd_join_columns VDD]
  if {![llength $vss] || ![llength $vdd]} {
    utl::error FLW 937 "no band rail join found"
  }
  set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set moved 0
  set worst 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [string match clkbuf_leaf* $name]
        || [[$inst getMaster] getName] ne $::kpd_trunk_cell} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box getDX] / double($dbu)}]
    set x [expr {[$box xMin] / double($dbu) + $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y < $band_low || $y > $band_high} {
      continue
    }
    set best_x $x
    set best [expr {max([kpd_nearest $vss $x], [kpd_nearest $vdd $x])}]
    for {set step -220} {$step <= 220} {incr step} {
      set trial [expr {$x + $step * $site}]
      set distance [expr {max([kpd_nearest $vss $trial], [kpd_nearest $vdd $trial])}]
      if {$distance < $best - 1e-6} {
        set best $distance
        set best_x $trial
      }
    }
    if {$best_x != $x} {
      $inst setLocation [expr {int(round(($best_x - $width / 2) * $dbu))}] [$box yMin]
      incr moved
    }
    set worst [expr {max($worst, $best)}]
  }
  utl::info FLW 936 [format "%d clock buffers %s moved beside rail joins, each within %.1f um of both supplies" $moved $pattern $worst]
}
set ::kpd_trunk_cell $trunk_cell
kpd_buffers_to_joins clkbuf_*
detailed_placement

# Hang the lane pins on the clock port's net again
foreach name $::kpd_lane_clock_pins {
  [$block findITerm $name] connect $::kpd_lane_clock_net
}
estimate_parasitics -placement

# Buffer the clock port beside its pin
# Sign-off drives every input with a small buffer, which gave 340 ps of
# slew on the port's long net (top-9).
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set port_loads {}
foreach pin [get_pins -of_objects [get_nets [$::kpd_lane_clock_net getName]]] {
  if {[get_property $pin direction] eq "input"} {
    lappend port_loads [get_full_name $pin]
  }
}
insert_buffer -buffer_cell $trunk_cell -load_pins $port_loads -location [list $port_x [expr {$port_y + 2.0}]] \
  -buffer_name clock_root -net_name clock_root
set root_net [[$block findITerm [lindex $port_loads 0]] getNet]
estimate_parasitics -placement
lassign [kpd_band_span] band_low band_high
set band_middle [expr {($band_low + $band_high) / 2.0}]

# Input pin of the buffer that drives a pin
proc kpd_driver_input {name} {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]/A
}

# Drive pins through a buffer at a point, and return its input
proc kpd_buffer_at {pins x y} {
  set name lane_clock_[incr ::kpd_lane_buffers]
  insert_buffer -buffer_cell $::kpd_trunk_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name
  return [kpd_driver_input [lindex $pins 0]]
}

# Drive pins through repeaters along the band, from x_from to x_to
proc kpd_repeat {pins x_from x_to} {
  set step [expr {$x_to > $x_from ? $::kpd_repeat : -$::kpd_repeat}]
  set x [expr {$x_to - $step}]
  while {abs($x - $x_from) > $::kpd_repeat / 2.0 && ($x - $x_from) * $step > 0} {
    set pins [kpd_buffer_at $pins $x $::kpd_band_middle]
    set x [expr {$x - $step}]
  }
  return $pins
}

# Build the lane tree from the middle of the band
# A leaf buffer at each lane pin, one buffer for each column of two lanes,
# one branch point for each half of the band midway between its columns,
# and a root midway between the branch points. Repeaters every 55 um keep
# the band's long wires fast. Near and far columns are the same distance
# from their branch point, and both branch points from the root, so every
# lane has the same depth. The branch points follow the clock pins, which
# stand east of the lanes' centres, so a root in the centre channel would
# give the east half a longer trunk (top-tree-root).
set ::kpd_lane_buffers 0
set ::kpd_repeat 55.0
set ::kpd_band_middle $band_middle
set branches {}
set branch_xs {}
foreach group {{0 1} {2 3}} {
  set xs [lmap lane $group {lindex [kpd_pin_location u_lane$lane/clk] 0}]
  lappend branch_xs [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
}
set root_x [expr {([lindex $branch_xs 0] + [lindex $branch_xs 1]) / 2.0}]
foreach group {{0 1 4 5} {2 3 6 7}} {
  set columns {}
  set xs {}
  foreach column [list [lrange $group 0 0] [lrange $group 1 1]] {
    set lower [lindex $column 0]
    set x [lindex [kpd_pin_location u_lane$lower/clk] 0]
    lappend xs $x
    set leaves {}
    foreach lane [list $lower [expr {$lower + 4}]] {
      lassign [kpd_pin_location u_lane$lane/clk] pin_x pin_y
      set y [expr {$pin_y < $band_middle ? $band_low + 1.0 : $band_high - 1.0}]
      lappend leaves [kpd_buffer_at u_lane$lane/clk $pin_x $y]
    }
    lappend columns [list $x [kpd_buffer_at $leaves $x $band_middle]]
  }
  set branch_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
  set tops {}
  foreach column $columns {
    lassign $column x pins
    lappend tops {*}[kpd_repeat $pins $branch_x $x]
  }
  set branch [kpd_buffer_at $tops $branch_x $band_middle]
  lappend branches {*}[kpd_repeat $branch $root_x $branch_x]
}
set lane_root [kpd_buffer_at $branches $root_x $band_middle]
utl::info FLW 932 "lane clock tree built from [get_full_name [get_cells -of_objects [get_pins $lane_root]]]"
detailed_placement
global_connect

# Read the constraints on the built tree
set ::clock_tree_built 1
kpd_read_sdc_strict $::env(KPD_SDC)
estimate_parasitics -placement

# Delay the register tree until no lane wants an earlier clock
# Every lane pin needs the same arrival less its own insertion delay, but
# the shortest lane branch is fixed, so the register tree gets the
# difference at its root.
set register_root {}
foreach pin [get_pins -of_objects [get_nets [$root_net getName]]] {
  set name [get_full_name $pin]
  if {[get_property $pin direction] eq "input" && $name ne $lane_root} {
    lappend register_root $name
  }
}
set tree_root [lindex $register_root 0]
set root_location [kpd_pin_location $tree_root]
for {set step 0} {$step < 24} {incr step} {
  set shifts {}
  foreach lane $lanes {
    lappend shifts [kpd_lane_shift $lane]
  }
  utl::info FLW 930 [format "register tree delay step %d: lane clock shifts %s ps" $step [lmap shift $shifts {format %.0f $shift}]]
  if {[tcl::mathfunc::min {*}$shifts] > -10} {
    break
  }
  insert_buffer -buffer_cell $trunk_cell -load_pins $register_root -location $root_location \
    -buffer_name register_clock_delay_$step -net_name register_clock_delay_$step
  set register_root [kpd_driver_input [lindex $register_root 0]]
  detailed_placement
  estimate_parasitics -placement
}

# Mean clock arrival at the registers, late and early
proc kpd_register_arrival {} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    set late [expr {$late + $arrival}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Give the port registers leaves of their own at the mean arrival
# They are grouped by location, ten to a leaf buffer. Each leaf hangs on one
# of the tree nets that feed the register tree's leaf buffers, so the port
# registers see as many buffers as every other register. top-17 hung them
# behind one more buffer for each die edge, 63.6 ps after the mean at SS,
# and hold repair then delayed m_axis_tready by 180 ps into the skid buffer.
set groups [dict create]
foreach name $::kpd_port_registers {
  set pin [[$block findInst $name] findITerm CLK]
  lassign [$pin getAvgXY] found x y
  dict lappend groups "[expr {int($x / $dbu / 15)}] [expr {int($y / $dbu / 15)}]" $pin
}
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set leaves {}
dict for {key pins} $groups {
  for {set first 0} {$first < [llength $pins]} {incr first 10} {
    set name port_clock_[incr ::kpd_lane_buffers]
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    set chunk [lrange $pins $first [expr {$first + 9}]]
    foreach pin $chunk {
      lassign [$pin getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $chunk]}]
      set y [expr {$y + $pin_y / [llength $chunk]}]
      $pin connect $net
    }
    set leaf [odb::dbInst_create $block $leaf_master $name]
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm Y] connect $net
    lappend leaves $name
  }
}
global_connect
detailed_placement

# Find the tree nets that feed leaf buffers
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf* $name] || [string match *pclk* $name]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[string match clkbuf_leaf* [[$iterm getInst] getName]]} {
      lassign [kpd_pin_location $name/Y] x y
      lappend taps [list $net $x $y]
      break
    }
  }
}
if {![llength $taps]} {
  utl::error FLW 935 "no tree net feeds a leaf buffer"
}

# Hang each leaf where its clock comes nearest the mean at both corners
# Of the five nearest tree nets with fewer than two port leaves, the one
# whose late and early arrivals at the leaf output come nearest the mean
# of every register wins.
set taken [dict create]
foreach leaf $leaves {
  lassign [kpd_pin_location $leaf/A] leaf_x leaf_y
  set ranked [lsort -real -index 0 [lmap tap $taps {
    lassign $tap net x y
    list [expr {hypot($x - $leaf_x, $y - $leaf_y)}] $net
  }]]
  set pin [$block findITerm $leaf/A]
  set best ""
  set best_error 1e9
  set tried 0
  foreach entry $ranked {
    set net [lindex $entry 1]
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} {
      continue
    }
    if {[incr tried] > 5} {
      break
    }
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    estimate_parasitics -placement
    lassign [kpd_register_arrival] target target_early
    set late [get_property [get_pins $leaf/Y] arrival_max_rise]
    set early [get_property [get_pins $leaf/Y] arrival_min_rise]
    set error [expr {max(abs($late - $target), abs($early - $target_early))}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  $pin disconnect
  $pin connect $best
  dict incr taken [$best getName]
}
estimate_parasitics -placement
lassign [kpd_register_arrival] target target_early
foreach leaf $leaves {
  utl::info FLW 934 [format "%s on %s: clock arrival %.0f ps late and %.0f ps early, against %.0f and %.0f ps for every register" \
    $leaf [[[$block findITerm $leaf/A] getNet] getName] [get_property [get_pins $leaf/Y] arrival_max_rise] \
    [get_property [get_pins $leaf/Y] arrival_min_rise] $target $target_early]
}

# Move the lane tree's and the delay chain's buffers beside rail joins too
kpd_buffers_to_joins lane_clock_*
kpd_buffers_to_joins register_clock_delay_*
kpd_buffers_to_joins clock_root*
detailed_placement
estimate_parasitics -placement

# Report the lane pins
foreach lane $lanes {
  set pin [get_pins [$lane getName]/clk]
  lassign [kpd_lane_hold $lane] outputs inputs
  utl::info FLW 931 [format "%s clock arrival %.0f ps late, %.0f ps early; hold slack %.1f ps at outputs, %.1f ps at inputs" \
    [$lane getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $outputs $inputs]
}

source $::env(KPD_ROOT)/flow/lib/post_cts.tcl
