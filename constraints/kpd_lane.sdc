# Lane constraints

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

# Core clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty is a typical view only, so its arcs carry 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# Port transition and load
# The views give every input the transition that the top delivers at a lane
# pin, and the top holds each lane input to it through a max_transition on
# the pins of the lane's Liberty views. Sign-off wants a driving cell on
# every input, so the flow and sign-off drive the pins with the port
# budget's BUFx2, whose faster edge is the worse one for hold (lane-6b,
# repaired at 60 ps, missed hold by 5.7 ps at scan_in[3] in sign-off). A
# driving cell in the views would put its delay into every arc of
# write_timing_model.
set input_transition 60
if {[info exists ::env(KPD_VIEWS)]} {
  set_input_transition $input_transition [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Test controls
if {$mode eq "func"} {
  # Scan is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Shift holds the chains in test mode with the enable asserted
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Every port meets a register of the top within 0.5 ns of the mean clock arrival
set outside [at_mean_arrival clk]
set budget 500

# Pixel interface
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eoi pix_eol pix_seam pix_level[*]}]
set_input_delay {*}$outside -max $budget $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max $budget [get_ports pix_credit]
set_output_delay {*}$outside -min 0 [get_ports pix_credit]

# Record interface
set_input_delay {*}$outside -max $budget [get_ports kp_credit]
set_input_delay {*}$outside -min 0 [get_ports kp_credit]
set record_outputs [get_ports {kp_valid kp_data[*] kp_last}]
set_output_delay {*}$outside -max $budget $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# Configuration, reset and lane number
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n lane_id[*]}]
set_input_delay {*}$outside -max $budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set config_outputs [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -max $budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Test interface
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
if {$mode eq "flow"} {
  # The flow leaves the test controls free, but they switch only between
  # shift cycles, and the chain ports shift, at a tenth of the core clock
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
  # Hold stays at the launching edge for the ten-cycle control paths
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}]
  # Chain inputs shift at a tenth of the core clock
  set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
  # Hold stays at the launching edge for the ten-cycle chain inputs
  set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
  # Chain outputs shift at a tenth of the core clock
  set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
  # Hold stays at the launching edge for the ten-cycle chain outputs
  set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
}
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
