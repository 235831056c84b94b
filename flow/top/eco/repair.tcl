# Repair of the top on the ECO lane

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take out the fill and open the incremental route
remove_fillers
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M4-M6
global_route -start_incremental

# Repair slew, hold and setup at both corners
# The top changes only here. The ECO lane's views move its clock-to-output
# by up to 4 ps and its pin checks by up to 3 ps against the lane's, which can
# take a start closed on the old views past its last margins.
repair_design -slew_margin 5 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 10 -verbose
repair_timing -setup -setup_margin 10 -verbose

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
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco top: [llength $changed] instances new, resized or moved ($moved moved only), [llength $touched_nets] nets rerouted"
source $::env(KPD_ROOT)/flow/lib/route_stops.tcl
kpd_reroute_stops $::env(KPD_ROUTE_STOPS)
global_route -end_incremental -allow_congestion

# Route the touched nets
kpd_detailed_route $::env(KPD_ROUTE_STOPS) $::env(REPORTS_DIR)/6_0_eco_top_drc.rpt
if {![design_is_routed]} {
  utl::error FLW 974 "the ECO top's route left nets unrouted"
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
write_spef $::env(RESULTS_DIR)/6_0_eco_top.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_top.spef
}
set failures [report_corners "after the repair, extracted"]

# Threshold swaps where setup fails on the extraction
# The repair times its new nets without parasitics, so hold buffers can
# cost more setup than it saw (top-19b's closing round: setup +17.0 ps at
# SS before, -8.3 ps after, on the skid buffer's paths). The swaps keep
# footprints and pins, as in the repair stage (flow/top/vt_swap.tcl).
if {[lsearch -glob $failures setup/*] >= 0} {
  utl::info FLW 958 "threshold swaps for [join $failures {, }]"
  set setup_margin 10
  proc report_repair {stage {limits 1}} {
    report_corners $stage
  }
  source $::env(KPD_ROOT)/flow/top/vt_swap.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco_top.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_top.spef
  }
  set failures [report_corners "after the threshold swaps, extracted"]
}
if {[llength $failures]} {
  utl::warn FLW 975 "still failing after the repair: [join $failures {, }]"
}
