# Top constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# Sign-off names func or shift. The flow names none and leaves the test
# controls free, so that repair sees functional and shift paths together.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
set shift [expr {$mode eq "shift"}]

# Core and APB clocks
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]
create_clock -name pclk -period [expr {$shift ? 10000 : 5000}] [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Test controls
if {$mode eq "func"} {
  # Scan is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$shift} {
  # Shift holds the chains in test mode with the enable asserted
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Crossings between clk and pclk
# The request and acknowledge toggles pass through two-flop synchronizers, and
# the held address, data and read data they qualify are stable for at least
# two cycles of the receiving clock. A bound of one receiving period keeps
# each crossing shorter than the synchronizer's settling time, and the
# asynchronous clocks have no hold relation.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks pclk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Reset inputs
# rst_n and presetn are asserted asynchronously and released through the
# reset synchronizers, so they carry a bound of one period of their clock
# and no hold relation.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
# Asynchronous resets have no hold relation
set_false_path -hold -from [get_ports {rst_n presetn}]

# Port budgets from the mean clock arrival
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Pixel stream
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 400 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Record stream
set record_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 500 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs
set_input_delay {*}$core -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Test interface
# Chains 0 to 7 shift on clk and chain 8 on pclk. The enable and the test
# mode are timed from clk, so their paths into the pclk registers carry the
# crossing bound.
set scan_budget [expr {$shift ? 4000 : 500}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]
# Find whether the flow has put in the chains yet
# The synthesized netlist has no scan flip-flops, and its chain ports and the
# lanes' chain pins are tied, so the exceptions below would match no path.
set stitched [expr {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]] > 0}]

if {$mode eq "func" && $stitched} {
  # Chain outputs are sampled only in shift mode. In func mode they carry
  # the last chain register of a lane or of the band, which nothing reads.
  set_false_path -to [get_ports {scan_out[*]}]
  # The lanes' chain pins are read only while scan_en is high, which the
  # lanes' timing views cannot see, so func mode does not time the hops
  # between band registers and lane chains. The lane's sign-off equivalence,
  # run with scan_en low against an RTL whose scan_in drives nothing, shows
  # that these pins change nothing in func mode.
  set_false_path -to [get_pins {u_lane*/scan_in[*]}]
  # Chain outputs of the lanes feed only the next scan input in func mode
  set_false_path -from [get_pins {u_lane*/scan_out[*]}]
  # The chain inputs reach only the SI pins of the first chain registers and
  # the lanes' chain pins, and scan_en low selects D at every scan register
  # in func mode. The top's sign-off equiv and rtl checks, run with scan_en
  # low and the chain ports free against a synthesized netlist and an RTL
  # whose scan_in ports drive nothing, show that they change nothing in
  # func mode. (Timed at the core budget, scan_in[3] to
  # g_config_port[6].u_config_port/bus_wdata_out[7] SI missed by 181 ps in
  # top-14d: the port is on the west edge, 469 um from that register.)
  set_false_path -from [get_ports {scan_in[*]}]
}
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $scan_budget $test_controls
set_input_delay {*}$core -min 0 $test_controls
if {$mode eq "flow"} {
  # The flow leaves the test controls free, but they switch only between
  # shift cycles, and the chain ports shift, at a tenth of the core clock
  set_multicycle_path -setup 10 -from $test_controls
  # Hold stays at the launching edge for the ten-cycle control paths
  set_multicycle_path -hold 9 -from $test_controls
  # Chain inputs shift at a tenth of the core clock
  set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
  # Hold stays at the launching edge for the ten-cycle chain inputs
  set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
  # Chain outputs shift at a tenth of the core clock
  set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
  # Hold stays at the launching edge for the ten-cycle chain outputs
  set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
  # Hops into the lanes' chains shift at a tenth of the core clock
  set_multicycle_path -setup 10 -to [get_pins {u_lane*/scan_in[*]}]
  # Hold stays at the launching edge for the ten-cycle hops into the lanes
  set_multicycle_path -hold 9 -to [get_pins {u_lane*/scan_in[*]}]
  # Hops out of the lanes' chains shift at a tenth of the core clock
  set_multicycle_path -setup 10 -from [get_pins {u_lane*/scan_out[*]}]
  # Hold stays at the launching edge for the ten-cycle hops out of the lanes
  set_multicycle_path -hold 9 -from [get_pins {u_lane*/scan_out[*]}]
}
