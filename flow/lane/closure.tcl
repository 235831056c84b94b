# Lane closure ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KPD_ROOT)/flow/lib/checks.tcl

# Load the routed lane with its parasitics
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

set block [ord::get_db_block]
set changed {}

# Report the starting point
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# Take out the fill and start the incremental route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Move the slew buffer beside its driver
# The full adder output (FAx1, no larger size) drove 26 um of wire to this
# buffer and reached 0.337 ns at the slow corner. Beside the adder, the buffer
# drives the long wire instead.
set slew_buffer [$block findInst u_harris/u_column/u_tree_yy/place3018]
set slew_driver [$block findInst u_harris/u_column/u_tree_yy/_1764_]
lassign [$slew_driver getLocation] x y
$slew_buffer setLocation $x $y
$slew_buffer setPlacementStatus PLACED
lappend changed $slew_buffer
set touched_nets {}
foreach iterm [$slew_buffer getITerms] {
  if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
    lappend touched_nets [$iterm getNet]
  }
}

# Move late port registers to earlier leaves
# The leaves under clkbuf_4_14__f_clk_regs east of x = 175 um arrive about
# 50 ps after the mean, and the egress record registers on them set the port
# skew. The leaves under clkbuf_4_15__f_clk_regs, 8 to 14 um away, arrive
# about 22 ps after it.
set clock_moves {
  u_nms/u_egress/kp_data[32]$_DFFE_PP_ clkbuf_leaf_112_clk_regs
  u_nms/u_egress/kp_data[33]$_DFFE_PP_ clkbuf_leaf_112_clk_regs
  u_nms/u_egress/kp_data[34]$_DFFE_PP_ clkbuf_leaf_112_clk_regs
  u_nms/u_egress/kp_data[35]$_DFFE_PP_ clkbuf_leaf_112_clk_regs
  u_nms/u_egress/kp_data[36]$_DFFE_PP_ clkbuf_leaf_112_clk_regs
  u_nms/u_egress/kp_data[8]$_DFFE_PP_ clkbuf_leaf_113_clk_regs
  u_nms/u_egress/kp_data[10]$_DFFE_PP_ clkbuf_leaf_113_clk_regs
  u_nms/u_egress/kp_data[9]$_DFFE_PP_ clkbuf_leaf_122_clk_regs
  u_nms/u_egress/kp_data[11]$_DFFE_PP_ clkbuf_leaf_122_clk_regs
  u_nms/u_egress/kp_data[12]$_DFFE_PP_ clkbuf_leaf_122_clk_regs
  u_nms/u_egress/kp_data[29]$_DFFE_PP_ clkbuf_leaf_122_clk_regs
}
foreach {register leaf} $clock_moves {
  set register_cell [get_cells -quiet $register]
  set leaf_cell [get_cells -quiet $leaf]
  if {[llength $register_cell] != 1 || [llength $leaf_cell] != 1} {
    utl::error FLW 940 "closure edit names $register or $leaf, which the database lacks"
  }
  set register_inst [sta::sta_to_db_inst $register_cell]
  set leaf_inst [sta::sta_to_db_inst $leaf_cell]
  set clock_pin [$register_inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set new_net [[$leaf_inst findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $new_net
  lappend changed $register_inst
  lappend touched_nets $old_net $new_net
  puts "closure: $register from [$old_net getName] to [$new_net getName]"
}

# Delay the scan hops behind the moved registers
# A moved register now launches about 70 ps ahead of the next register of its
# scan chain, which stays on the late leaf, and its QN drives that SI pin
# directly. Each endpoint of a moved register that falls under the hold margin
# gets buffers beside it, one at a time until it meets the margin. The new
# nets have no parasitics here, and the hops read about 6 ps worse than at
# sign-off.
set hold_cell BUFx2_ASAP7_75t_R
set hold_margin 10
set hold_pins {}
foreach {register leaf} $clock_moves {
  foreach hold_end [find_timing_paths -from [get_cells $register] -path_delay min \
      -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin_name [get_full_name [[$hold_end path] pin]]
    lappend hold_pins $pin_name
    puts "closure: $pin_name hold [sta::format_time [$hold_end slack] 1] ps"
  }
}
set hold_buffers 0
foreach pin_name $hold_pins {
  set pin [get_pins $pin_name]
  for {set count 0} {$count < 6} {incr count} {
    set slack [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -path_delay min] 0] slack]]
    if {$slack >= $hold_margin} {
      break
    }
    set load_inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$load_inst getLocation] x y
    insert_buffer -buffer_cell $hold_cell -load_pins $pin_name \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name closure_hold_ -net_name closure_hold_net_
    incr hold_buffers
    set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    lappend changed $buffer
    puts "closure: [$buffer getName] drives $pin_name, hold was [format %.1f $slack] ps"
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
  set hold_slack [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -path_delay min] 0] slack]]
  set setup_slack [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -path_delay max] 0] slack]]
  puts [format "closure: %s after %d buffers hold %.1f ps, setup %.1f ps" $pin_name $count $hold_slack $setup_slack]
  if {$hold_slack < $hold_margin} {
    utl::error FLW 943 "closure buffers leave $pin_name under the hold margin"
  }
}
puts "closure: $hold_buffers hold buffers added"

# Free the nets that stopped the router
# The ECO route on the lane stopped in its third pass with DRT-1231 (no access
# point) on this untouched scan enable pin. Its net is routed again from the
# guides, like the edited nets.
set router_stops {
  u_harris/u_response/g_shared.u_multiply/value_q[5]$_DFF_P_ SE
}
foreach {name pin} $router_stops {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    utl::error FLW 942 "closure names $name, which the database lacks"
  }
  set net [[[sta::sta_to_db_inst $cell] findITerm $pin] getNet]
  lappend touched_nets $net
  puts "closure: [$net getName] on $name/$pin rerouted"
}
set touched_nets [lsort -unique $touched_nets]

# Legalize with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [$slew_buffer getLocation] x y
puts "closure: [$slew_buffer getName] placed at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"

# Reroute the touched nets
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closure: [llength $changed] instances changed, [llength $touched_nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_closure_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 941 "the closure route left nets unrouted"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the result
# No extraction comes before this: extract_parasitics drops the router's
# patches from the wires, which left 17,199 M2 min-area misses and 10 wires
# missing from the GDS. The final report extracts the written database.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
