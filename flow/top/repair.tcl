# Top repair on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KPD_ROOT)/flow/lib/checks.tcl

# Load the routed top with its parasitics
# The SPEF comes before the constraints, because the port budgets count from
# the mean clock arrival of the extracted tree.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KPD_REPAIR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(KPD_REPAIR_SPEF)
}
set ::clock_tree_built 1
kpd_read_sdc_strict $::env(KPD_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_repair {stage {limits 1}} {
  puts "repair: $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  if {$limits} {
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
}

report_repair "routed top"

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M4-M6
global_route -start_incremental

# Buffer each lane's own scan hops
# A lane's scan_out pin drives its next scan_in pin directly, with the
# lane's own output transition (84 to 109 ps at the slow corner), above the
# 60 ps that the lane's view allows at its inputs. repair_design left these
# nets alone in every stage of top-15b and top-16, so a buffer goes beside
# each scan_in pin, in the band.
set hops 0
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [$block findInst u_lane$lane]
  for {set chain 1} {$chain < 4} {incr chain} {
    set iterm [$inst findITerm "scan_in\[$chain\]"]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 990 "u_lane$lane/scan_in\[$chain\] has no pin shape"
    }
    set step [expr {[$inst getOrient] eq "R0" ? 1.0 : -1.0}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "u_lane$lane/scan_in\[$chain\]"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $step}]] \
      -buffer_name scan_hop_${lane}_$chain -net_name scan_hop_${lane}_$chain
    incr hops
  }
}
puts "repair: $hops scan hop buffers"

# Speed up the leaves of late lane-boundary registers, set the lane pins
# and the register tree against the lanes' registers, then hang register
# clock pins with a slow edge on leaf buffers nearby. The leaf swaps keep
# every net, so the balance is still judged on the routed extraction; it
# leaves out the registers that are hung elsewhere after it.
set ::kpd_rehung_nets {}
source $::env(KPD_ROOT)/flow/top/eco/late_leaves.tcl
kpd_speed_late_leaves 38
source $::env(KPD_ROOT)/flow/top/eco/clock_slew.tcl
source $::env(KPD_ROOT)/flow/top/eco/clock_balance.tcl
set slow_clock_pins [lmap entry [kpd_slow_clock_pins 50] {lindex $entry 0}]
kpd_balance_register_tree $::env(KPD_BALANCE_VIEWS) $slow_clock_pins $::env(KPD_REPAIR_SPEF)
kpd_rehang_slow_clock_pins 50

# Repair slew, hold and setup at both corners
# Slews are repaired 5% inside their limits: top-15a's trial left three lane
# pins at 60.0 to 60.6 ps against the views' 60 ps.
# Setup is repaired to a margin of its own, and hold repair keeps inside
# it: top-18's repair read setup +4.9 ps on its own extraction where
# sign-off read -3.0 ps on the same paths (m_axis_tready into the skid
# buffer, whose hold buffers at FF cost their setup at SS).
set setup_margin 10
repair_design -slew_margin 5 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -verbose

# Make room for hold where setup has none
# Hold repair can't delay a path whose setup slack is smaller than the delay
# it needs (m_axis_tready into the skid buffer: hold -25.2 ps after repair on
# top-17, setup about 0). Registers still missing hold get extra setup
# uncertainty of four times the miss, setup repair speeds their paths up,
# and hold repair runs again with the uncertainty back at the SDC's 30 ps.
set tight {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK"]
  if {$clock_pin ne ""} {
    lappend tight [list $clock_pin $slack]
  }
}
# A pin's uncertainty replaces the clock's for both checks, so each pin
# keeps the SDC's 8 ps of hold uncertainty (top-19b: without it, the second
# hold repair met these registers 8 ps short, and three missed by 2.1 ps)
foreach entry $tight {
  lassign $entry clock_pin slack
  set_clock_uncertainty -setup [expr {30 - 4 * $slack}] $clock_pin
  set_clock_uncertainty -hold 8 $clock_pin
}
puts "repair: [llength $tight] registers miss hold after hold repair"
if {[llength $tight]} {
  repair_timing -setup -setup_margin $setup_margin -verbose
  foreach entry $tight {
    set_clock_uncertainty -setup 30 [lindex $entry 0]
    set_clock_uncertainty -hold 8 [lindex $entry 0]
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -verbose
}
repair_timing -setup -setup_margin $setup_margin -verbose

# Legalize only new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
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

# Reroute every net of a new, resized or moved cell
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation] && $inst ni $changed} {
    lappend changed $inst
    incr moved
  }
}
set touched_nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched_nets $net
    }
  }
}
foreach name $::kpd_rehung_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched_nets $net
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [llength $changed] instances new, resized or moved ($moved moved only), [llength $touched_nets] nets rerouted"
# Pins that stopped an earlier run of this stage
# The route can stop with DRT-1231 (a pin without an access point) on a pin
# of a net whose old wire it keeps, as the ECO lane's route did; the clean
# build of the top stopped so at a scan-enable pin in the skid buffer's
# pair merge. Such pins are kept in a file, and the next run of the stage
# routes their nets again from the guides, like the repaired nets.
set stops_file $::env(KPD_REPAIR_STOPS)
set stops {}
if {[file exists $stops_file]} {
  set handle [open $stops_file]
  set stops [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
}
foreach pin $stops {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "repair: [$net getName] on $pin routed again"
  }
}
global_route -end_incremental -allow_congestion

# Route without a pass cap, and keep the pins that stop the router for the
# next run
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_repair_drc.rpt -drc_report_iter_step 1 -verbose 1
} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  if {![llength $pins]} {
    utl::error FLW 986 "the repair route stopped: $message"
  }
  set handle [open $stops_file a]
  puts $handle [join $pins "\n"]
  close $handle
  utl::error FLW 987 "the repair route stopped at [join $pins {, }], kept in $stops_file for the next run"
}
if {![design_is_routed]} {
  utl::error FLW 991 "the repair route left nets unrouted"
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
write_spef $::env(RESULTS_DIR)/6_0_repair.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_repair.spef
}
report_repair "after the repair"

source $::env(KPD_ROOT)/flow/top/vt_swap.tcl
