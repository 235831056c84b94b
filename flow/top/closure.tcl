# Top closure ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KPD_ROOT)/flow/lib/checks.tcl

# Load the routed top with its parasitics
# The SPEF comes before the constraints, because the port budgets count from
# the mean clock arrival of the extracted tree.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KPD_CLOSURE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(KPD_CLOSURE_SPEF)
}
set ::clock_tree_built 1
kpd_read_sdc_strict $::env(KPD_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc report_closure {stage} {
  puts "closure: $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# Report the starting point
report_closure "routed top"


# Record every cell and its master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Nets whose global-route guides run far beyond their pins: over 200 um more
# than the half perimeter of their pins. The incremental global route
# of the first closure round sent five new configuration-port nets of 82 to
# 138 um down a channel between two lanes, along the die's bottom margin and
# back up (500 um of wire, 2 ns slews, -697 ps at sign-off in top-14c);
# their guides are 446 to 570 um longer than their pins' half perimeter.
# Nine more nets of the same ports pass the bar at 215 to 274 um, and the
# next net of that database stays under it (198 um). The wire's own length
# is not read: the Tcl binding gives it as a pointer.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  return $length
}
proc detour_nets {block nets} {
  set found {}
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$net getTermBBox]
    set hpwl [expr {[$box dx] + [$box dy]}]
    set length [guide_length $net]
    if {$length > $hpwl + 200 * [$block getDbUnitsPerMicron]} {
      lappend found $net
      puts [format "closure: detour %s guides %.1f um, pins %.1f um" [$net getName] \
        [expr {$length / 1000.0}] [expr {$hpwl / 1000.0}]]
    }
  }
  return $found
}
set detours [detour_nets $block [$block getNets]]
puts "closure: [llength $detours] nets detour on entry"

# Nets named by the router markers that the input route left
set marked {}
if {[info exists ::env(KPD_CLOSURE_DRC)] && $::env(KPD_CLOSURE_DRC) ne ""} {
  set file [open $::env(KPD_CLOSURE_DRC)]
  foreach line [split [read $file] "\n"] {
    foreach word [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $word 4 end]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend marked $net
      }
    }
  }
  close $file
  set marked [lsort -unique $marked]
  puts "closure: [llength $marked] signal nets named by the input route's markers"
}

# Port registers moved to an earlier leaf of the tree, in round 2
# Port skew counts each port register's clock arrival from the mean of all
# 214 (815.6 ps at SS in top-14c). Sign-off found
# u_ingress/g_camera[3].u_order/left_at_end 53.5 ps after it (869.1 ps);
# its leaf and the leaves beside it in the channel between lanes 1 and 2
# arrive at 865 to 871 ps. Leaf 331, 15 um off, arrives at 861.3 ps.
set clock_moves {}
if {$::env(KPD_CLOSURE_ROUND) == 2} {
  set clock_moves {
    u_ingress/g_camera[3].u_order/left_at_end$_SDFFE_PP0P_ clkbuf_leaf_331_clk
  }
}
set moved_clock_nets {}
foreach {register leaf} $clock_moves {
  set register_cell [get_cells -quiet $register]
  set leaf_cell [get_cells -quiet $leaf]
  if {[llength $register_cell] != 1 || [llength $leaf_cell] != 1} {
    utl::error FLW 944 "closure clock move names $register or $leaf, which the database lacks"
  }
  set clock_pin [[sta::sta_to_db_inst $register_cell] findITerm CLK]
  lappend moved_clock_nets [$clock_pin getNet]
  set new_net [[[sta::sta_to_db_inst $leaf_cell] findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $new_net
  lappend moved_clock_nets $new_net
  puts "closure: $register clocked from $leaf"
}

# Take out the fill and start the incremental route
# The incremental route keeps the flow's layer adjustment unless the stage
# is given one (KPD_CLOSURE_GRT_ADJUST): with the flow's 0.25 the band was
# full in the router's model, and new nets left it for the margins.
remove_fillers
source $::env(FASTROUTE_TCL)
if {[info exists ::env(KPD_CLOSURE_GRT_ADJUST)]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(KPD_CLOSURE_GRT_ADJUST)
}
set_routing_layers -clock M4-M6
global_route -start_incremental

# The repairs leave the detoured nets alone: their extracted load is that of
# the detour, which the reroute below removes
foreach net $detours {
  $net setDoNotTouch 1
}

# Repair slew and capacitance, then hold, then setup, on the extracted
# parasitics (the configuration ports' long nets broke the slew limit by up
# to 2.9 ns in top-13)
# A round given KPD_CLOSURE_REPAIR = 0 only reroutes.
if {![info exists ::env(KPD_CLOSURE_REPAIR)] || $::env(KPD_CLOSURE_REPAIR)} {
  repair_design -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  repair_timing -setup -setup_margin 0 -verbose
}
foreach net $detours {
  $net setDoNotTouch 0
}

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# With KPD_CLOSURE_STACK_CLEAR set, cells under a grid stack where the
# input route left a short to VDD or VSS move out from under it. The M2-to-M7
# stacks stand on every rail under each M7 strap (arrays 0.5 um wide), so
# no M3 wire crosses such a column, and the router kept shorting the M3
# enclosures of VIA23 and VIA34 there to reach pins under the column
# (x = 364.3 and 386.1 um in the band, rounds 2 and 3). A placement
# blockage over the column, 2 um above and below the short, is in place
# while the cells are legalized.
set cleared {}
set blockages {}
if {[info exists ::env(KPD_CLOSURE_STACK_CLEAR)] && $::env(KPD_CLOSURE_STACK_CLEAR)} {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::env(KPD_CLOSURE_DRC)]
  set text [read $file]
  close $file
  set supply_vias {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lappend supply_vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set pattern {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {all srcs x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    if {![regexp {net:(VDD|VSS)( |$)} $srcs]} {
      continue
    }
    set x [expr {round($x1 * $dbu)}]
    set y [expr {round($y1 * $dbu)}]
    # The widest supply via array over the short, of a stack (the rails'
    # own vias run the die's width)
    set column {}
    foreach via $supply_vias {
      lassign $via vx1 vy1 vx2 vy2
      if {$vx1 - 50 <= $x && $x <= $vx2 + 50 && abs($vy1 - $y) < 600 && $vx2 - $vx1 < 1500} {
        if {$column eq "" || ($vx2 - $vx1) > ([lindex $column 1] - [lindex $column 0])} {
          set column [list $vx1 $vx2]
        }
      }
    }
    if {$column eq ""} {
      puts "closure: no grid stack over the short at $x1 $y1"
      continue
    }
    lassign $column cx1 cx2
    set box [list [expr {$cx1 - 50}] [expr {$y - 2 * $dbu}] [expr {$cx2 + 50}] [expr {$y + 2 * $dbu}]]
    lappend blockages [odb::dbBlockage_create $block {*}$box]
    puts "closure: placement blockage [lmap v $box {expr {$v / double($dbu)}}] over the stack at the short of $srcs"
    lassign $box bx1 by1 bx2 by2
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set ibox [$inst getBBox]
      if {[$ibox xMax] > $bx1 && [$ibox xMin] < $bx2 && [$ibox yMax] > $by1 && [$ibox yMin] < $by2} {
        lappend cleared $inst
      }
    }
  }
  set cleared [lsort -unique $cleared]
  puts "closure: [llength $cleared] cells move out from under grid stacks"
}

# Legalize with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed && $inst ni $cleared} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
lappend changed {*}$cleared
check_placement -verbose

# Reroute the nets of the changed cells
set touched_nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
# Cells moved from under a stack take their clock nets along
foreach inst $cleared {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched_nets $net
    }
  }
}
# The scan-enable nets are rerouted too. Their pins sit beside the new
# cells everywhere, and the router stopped on one of them untouched
# (DRT-1231, no access point for u_egress/g_edge[2].u_edge_buffer/tail[17]
# SE, top-14b), as it did on the lane (lane-5).
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && [$se getNet] ne "NULL" && [[$se getNet] getSigType] eq "SIGNAL"} {
    lappend touched_nets [$se getNet]
  }
}
# So are the nets on lane pins within 20 um of a new or resized cell: the
# router then stopped on u_lane5/kp_data[49] (DRT-1231, top-14b).
set near [expr {20 * [$block getDbUnitsPerMicron]}]
set points {}
foreach inst $changed {
  lappend points [$inst getLocation]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    foreach point $points {
      lassign $point x y
      if {abs($x - [$box xMin]) < $near && abs($y - [$box yMin]) < $near} {
        lappend touched_nets $net
        break
      }
    }
  }
}
# With KPD_CLOSURE_NEIGHBOURS (um) set, so are all signal nets of the cells
# within that distance, in x and in y, of a pin of a detoured or marked net
# or of a moved register: the router stopped on the scan input of
# g_pixel_edge[6].u_pixel_edge/pix_data[27] (DRT-1231, second try of round
# 2), 8 um from the pins of net4183, which had new guides. (The same rule
# around the new and resized cells too took 17,869 cells, most of the band,
# in the third try.)
if {[info exists ::env(KPD_CLOSURE_NEIGHBOURS)] && $::env(KPD_CLOSURE_NEIGHBOURS) > 0} {
  set reach [expr {round($::env(KPD_CLOSURE_NEIGHBOURS) * [$block getDbUnitsPerMicron])}]
  set centres {}
  foreach net [concat $detours $marked] {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend centres [list [$box xMin] [$box yMin]]
    }
  }
  foreach {register leaf} $clock_moves {
    lappend centres [[sta::sta_to_db_inst [get_cells $register]] getLocation]
  }
  set buckets [dict create]
  foreach centre $centres {
    lassign $centre x y
    dict lappend buckets [expr {$x / $reach}],[expr {$y / $reach}] $centre
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {$x / $reach}]
    set cy [expr {$y / $reach}]
    set hit 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$cx + $dx}],[expr {$cy + $dy}]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach centre [dict get $buckets $key] {
          lassign $centre px py
          if {abs($x - $px) < $reach && abs($y - $py) < $reach} {
            set hit 1
          }
        }
      }
    }
    if {!$hit} {
      continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched_nets $net
      }
    }
  }
  puts "closure: $neighbours cells near the renewed nets have their nets rerouted"
}

# And the detoured nets, the nets of the input route's markers and the
# clock nets of moved registers
lappend touched_nets {*}$detours {*}$marked {*}$moved_clock_nets
set touched_nets [lsort -unique $touched_nets]
# The incremental global route of a routed database routes new nets only;
# the detailed route then follows the old guides of every other net. In
# the first try of round 2, the detoured nets kept their guides although
# their pins were taken off and put back. So each detoured or marked net is
# made anew under its own name, with its pins, which gives it new guides
# (three detoured nets of top-14c: 579, 606 and 348 um of guides before,
# 116, 167 and 119 um after, for pins of 106, 138 and 106 um). Nets on a
# port of the top keep their guides.
set renewed {}
# A round given KPD_CLOSURE_RENEW = 0 keeps the guides of the marked nets
# and only reroutes them.
set renewing [lsort -unique [concat $detours $marked]]
if {[info exists ::env(KPD_CLOSURE_RENEW)] && !$::env(KPD_CLOSURE_RENEW)} {
  set renewing $detours
}
foreach net $renewing {
  if {[llength [$net getBTerms]] > 0} {
    puts "closure: [$net getName] is on a port and keeps its guides"
    continue
  }
  set name [$net getName]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend renewed $net
}
puts "closure: [llength $renewed] nets made anew"
lappend touched_nets {*}$renewed
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closure: [llength $changed] instances changed, [llength $touched_nets] nets rerouted"
global_route -end_incremental -allow_congestion
# Guides of the rerouted nets that run far beyond their pins
set guide_detours [llength [detour_nets $block $touched_nets]]
puts "closure: $guide_detours rerouted nets with detoured guides"
# The pass count may be capped (KPD_CLOSURE_DROUTE_ITER) where a run must end
# in time; the route's markers then stand and sign-off counts them.
set droute_iterations [expr {[info exists ::env(KPD_CLOSURE_DROUTE_ITER)] ? $::env(KPD_CLOSURE_DROUTE_ITER) : 64}]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_closure_drc.rpt \
  -droute_end_iter $droute_iterations -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 943 "the closure route left nets unrouted"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
# from the wires (seen on the lane's closure stage)
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Extract and report the result
# The extraction goes to the timer through a SPEF file: extract_parasitics
# alone leaves the timer on the parasitics read at the start, and the first
# round reported +3.1 ps where sign-off read -697 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_closure.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_closure.spef
}
report_closure "after the closure repair"
