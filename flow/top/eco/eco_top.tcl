# Top on the ECO lane

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KPD_ROOT)/flow/lib/checks.tcl

# Load the start top with the ECO lane's timing views
# The flow's Liberty lists take the lane views from KPD_LANE_VIEWS, which
# names the ECO lane's. The start's parasitics stay, since the ECO changes
# nothing inside the top until a repair is needed.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KPD_ECO_TOP_START)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(KPD_ECO_TOP_SPEF)
}
set ::clock_tree_built 1
kpd_read_sdc_strict $::env(KPD_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Hold of the core clock's input ports against the mean of all registers
# The top's own timing counts the port budgets from the mean arrival of the
# top's registers, flat timing from the mean of all registers, the lanes'
# included, which at FF comes earlier. On top-19b, m_axis_tready into
# u_egress/skid_data[5] read hold -1.4 ps on the top's timing and -7.8 ps in
# flat timing. The registers that those inputs reach get that much more
# hold uncertainty in the closing round, so the repair meets both. The ECO
# stage judges the top with the SDC's own uncertainties, so that a top which
# the ECO lane leaves passing stays unchanged.
set input_hold_extra [expr {[info exists ::env(KPD_CLOSE)] && $::env(KPD_CLOSE) ? 8 : 0}]
set input_ends [get_fanout -from [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid
  m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
  -flat -endpoints_only]
set input_clocks [dict create]
foreach end $input_ends {
  if {[catch {get_cells -of_objects $end} cell] || $cell eq ""} {
    continue
  }
  set clock [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock ne ""} {
    dict set input_clocks [get_full_name $clock] 1
  }
}
if {$input_hold_extra && ![dict size $input_clocks]} {
  utl::error FLW 978 "no register found behind the core clock's input ports"
}
# A pin's uncertainty replaces the clock's for both checks, so setup keeps
# the SDC's 30 ps there
foreach name [expr {$input_hold_extra ? [dict keys $input_clocks] : {}}] {
  set_clock_uncertainty -setup 30 [get_pins $name]
  set_clock_uncertainty -hold [expr {8 + $input_hold_extra}] [get_pins $name]
}
utl::info FLW 979 "[dict size $input_clocks] registers behind the core clock's input ports get $input_hold_extra ps more hold uncertainty"

set db [ord::get_db]
set block [ord::get_db_block]

# The top's closing round runs this stage on the repaired top with the
# lane's own views (KPD_CLOSE), to time both corners on the final
# parasitics and repair only what fails
set views [expr {[info exists ::env(KPD_CLOSE)] && $::env(KPD_CLOSE) ? "the lane's" : "the ECO lane's"}]

# Compare the lane master with the ECO lane's abstract
# The ECO keeps the lane's outline and pins, so its abstract must match the
# master that the start was placed and routed with. The stage does not swap
# masters: a difference here means the ECO lane broke its frame.
set master [$db findMaster kpd_lane]
set abstract_db [odb::dbDatabase_create]
odb::read_lef $abstract_db $::env(TECH_LEF)
odb::read_lef $abstract_db $::env(KPD_LANE_VIEWS)/kpd_lane.lef
set abstract [$abstract_db findMaster kpd_lane]

# Shapes as layer and corners, in order
proc box_list {boxes} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Pins are compared as signal or supply, because the top's clock tree marks
# the lane's clk pin as CLOCK in the start.
proc pin_list {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[box_list [$mpin getGeometry]]
    }
    set kind [expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getSigType] : "SIGNAL"}]
    lappend pins [list [$mterm getName] [$mterm getIoType] $kind [lsort $shapes]]
  }
  return [lsort -index 0 $pins]
}

set differences {}
if {[$master getWidth] != [$abstract getWidth] || [$master getHeight] != [$abstract getHeight]} {
  lappend differences "size"
}
if {[pin_list $master] ne [pin_list $abstract]} {
  lappend differences "pins"
}
if {[box_list [$master getObstructions]] ne [box_list [$abstract getObstructions]]} {
  lappend differences "obstructions"
}
if {[llength $differences]} {
  utl::error FLW 970 "the ECO lane's abstract differs from the start's kpd_lane in [join $differences {, }]"
}
odb::dbDatabase_destroy $abstract_db
set lane_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    incr lane_count
  }
}
utl::info FLW 971 "$views abstract matches the start's kpd_lane in size, [llength [$master getMTerms]] pins and obstructions; $lane_count instances"

# Report each corner and collect what fails
proc report_corners {stage} {
  set failures {}
  puts "eco top: $stage"
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "eco top: %-5s setup %7.1f ps  TNS %8.1f ps  hold %7.1f ps  TNS %8.1f ps" $corner \
      $setup [total_negative_slack -corner $corner -max] $hold [total_negative_slack -corner $corner -min]]
    if {$setup < 0} {
      lappend failures "setup/$corner"
    }
    if {$hold < 0} {
      lappend failures "hold/$corner"
    }
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -corner $corner -$check -violators -digits 1
      set text [string trim [sta::redirect_string_end]]
      if {$text ne ""} {
        puts $text
        lappend failures "$check/$corner"
      } else {
        puts "eco top: $corner $check clean"
      }
    }
  }
  return $failures
}

set failures [report_corners "start top on $views views, start parasitics"]

# Repair only what fails
# A top that passes on the ECO lane's views is written unchanged, so its
# layout stays exactly the start's.
if {[llength $failures]} {
  utl::info FLW 973 "repair needed for [join $failures {, }]"
  source $::env(KPD_ROOT)/flow/top/eco/repair.tcl
} else {
  utl::info FLW 972 "nothing fails on $views views: the result is the start, unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
