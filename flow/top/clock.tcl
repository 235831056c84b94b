# Top clock tree

source $::env(KPD_SETUP)

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# Take the lane clock pins off the tree builder
# It puts them on a macro tree of their own whose far branches came out
# 170 ps after the near ones (top-8). lane_clock.tcl builds their tree once
# the register tree exists.
set ::kpd_lane_clock_pins {}
foreach lane [kpd_find_numbered_macros kpd_lane u_lane 8] {
  set pin [$lane findITerm clk]
  set ::kpd_lane_clock_net [$pin getNet]
  lappend ::kpd_lane_clock_pins [$lane getName]/clk
  $pin disconnect
}

# Take the port registers off the tree builder too
# The builder clocks the centre channel, where the stream ports' registers
# sit, about 50 ps after the mean (top-9). lane_clock.tcl hangs them on the
# built tree at the mean arrival, which the port budgets count from.
# The chain inputs stay on the built tree, since their first registers sit
# along the west margin, far from the stream ports.
set port_pins [get_ports {s_axis_* m_axis_tready}]
set ends [get_fanout -from $port_pins -endpoints_only -flat -only_cells]
set starts [get_fanin -to [get_ports {s_axis_tready m_axis_*}] -startpoints_only -flat -only_cells]
set ::kpd_port_registers {}
foreach cell [concat $ends $starts] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $::kpd_lane_clock_net} {
    continue
  }
  if {[lsearch -exact $::kpd_port_registers [$inst getName]] < 0} {
    lappend ::kpd_port_registers [$inst getName]
    $clock_pin disconnect
  }
}
utl::info FLW 933 "[llength $::kpd_port_registers] port registers left off the tree builder"
