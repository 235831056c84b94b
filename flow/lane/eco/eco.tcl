# Lane arc-length ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(KPD_ROOT)/flow/lib/checks.tcl

# Load the signed-off lane with its parasitics
# The SPEF comes before the constraints, because the port budgets count from
# the mean clock arrival of the extracted tree.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KPD_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(KPD_ECO_SPEF)
}
set ::clock_tree_built 1
kpd_read_sdc_strict $::env(KPD_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Report the starting point
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Take out the fill and start the incremental route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Record every instance, to find what the ECO changed
proc kpd_eco_snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [kpd_eco_snapshot]

# Read the patch of flow/lane/eco/cones.py
source $::env(KPD_ECO_PATCH)
puts "eco: [llength $eco_registers] new flip-flops, [llength $eco_cells] new cells,\
  [llength $eco_endpoints] changed endpoints, [llength $eco_removed] removed flip-flops"

# Instance of a netlist name; the database escapes brackets
proc kpd_eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Net of an output terminal, made if the terminal has none
set net_count 0
proc kpd_eco_output_net {iterm} {
  global net_count
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_net_[incr net_count]"]
    $iterm connect $net
  }
  return $net
}

# Instances and their places
# New cells are placed at the mean of the instances that they connect to.
# Those still unplaced take part once a neighbour has a place, over a few
# rounds, so that a chain of new cells lines up between its ends.
set new_names {}
foreach cell $eco_cells {
  lappend new_names [lindex $cell 0]
}
foreach register $eco_registers {
  lappend new_names [lindex $register 0]
}
set neighbours {}
proc kpd_eco_link {from to} {
  global neighbours
  dict lappend neighbours $from $to
  dict lappend neighbours $to $from
}
foreach cell $eco_cells {
  lassign $cell name master pins
  foreach pin $pins {
    lassign [lindex $pin 1] kind source
    if {$kind eq "pin"} {
      kpd_eco_link $name $source
    }
  }
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  lassign $reference kind source
  if {$kind eq "pin"} {
    kpd_eco_link $name $source
  }
}
set places {}
foreach name [dict keys $neighbours] {
  if {$name ni $new_names} {
    set inst [kpd_eco_inst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 950 "the patch names $name, which the start lacks"
    }
    set box [$inst getBBox]
    dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  set next $places
  foreach name $new_names {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [dict get $neighbours $name] {
      if {[dict exists $places $other]} {
        lassign [dict get $places $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set places $next
}
foreach name $new_names {
  if {![dict exists $places $name]} {
    utl::error FLW 951 "$name has no placed neighbour"
  }
}

# Take spare gates for new cells of their function
# A spare serves when it lies within 20 um of the cell's place. It keeps its
# name and place, and only its inputs leave the tie net.
set spare_reach [expr {20 * $dbu}]
set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && ![string match TIE* $master]} {
    lassign [$inst getLocation] x y
    dict lappend spares [regsub {x\w+$} $master {}] [list $inst $x $y]
  }
}
set taken {}
set spare_for {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set function [regsub {x\w+$} $master {}]
  if {![dict exists $spares $function]} {
    continue
  }
  lassign [dict get $places $name] x y
  set best ""
  set best_distance $spare_reach
  foreach candidate [dict get $spares $function] {
    lassign $candidate inst spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance && $inst ni $taken} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    lappend taken $best
    dict set spare_for $name $best
    puts "eco: $name ($master) on spare [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
  }
}

# Make the new cells and flip-flops
# The flip-flops are scan flip-flops of the same drive, as the flow's scan
# step makes them.
set made {}
set lost_pins {}
set cell_inst {}
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[dict exists $spare_for $name]} {
    set inst [dict get $spare_for $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        lappend lost_pins [$tie getName]
        $iterm disconnect
      }
    }
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign [dict get $places $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend made $inst
  }
  dict set cell_inst $name $inst
}
foreach register $eco_registers {
  lassign $register name master clock peers
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    utl::error FLW 952 "no scan flip-flop for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"] $name]
  lassign [dict get $places $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend made $inst
  dict set cell_inst $name $inst
}

# Net of a patch reference
proc kpd_eco_net {reference location} {
  global cell_inst db
  set block [ord::get_db_block]
  lassign $reference kind source pin
  if {$kind eq "pin"} {
    if {[dict exists $cell_inst $source]} {
      set inst [dict get $cell_inst $source]
    } else {
      set inst [kpd_eco_inst $source]
    }
    return [kpd_eco_output_net [$inst findITerm $pin]]
  }
  if {$kind eq "port"} {
    # Take an input port after its input buffer
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [string map {[ \\[ ] \\]} $source]]
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[string match input* [[$iterm getInst] getName]]} {
        return [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    return $net
  }

  # Give each constant its own tie cell beside the load
  set master [expr {$source eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_[incr ::net_count]"]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  lappend ::made $tie
  set net [odb::dbNet_create $block "eco_net_[incr ::net_count]"]
  [$tie findITerm [expr {$source eq "1" ? "H" : "L"}]] connect $net
  return $net
}

# Connect the new cells
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [dict get $cell_inst $name]
  foreach pin $pins {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [kpd_eco_net $reference [$inst getLocation]]
  }
}

# Move the changed endpoints to their new cones
set freed {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  if {[dict exists $cell_inst $name]} {
    set inst [dict get $cell_inst $name]
  } else {
    set inst [kpd_eco_inst $name]
  }
  set iterm [$inst findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm $pin]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend freed [$old getName]
  }
  $iterm connect [kpd_eco_net $reference [$inst getLocation]]
}

# Take out removed flip-flops
foreach name $eco_removed {
  set inst [kpd_eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend freed [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# Sweep the old cone cells that now drive nothing
# A gate goes when none of its outputs has a load or a port. Its input nets
# are then looked at in turn. Flip-flops, clock gates, macros and spares stay.
set swept 0
lappend lost_pins {*}$freed
while {[llength $freed]} {
  set net [$block findNet [lindex $freed end]]
  set freed [lrange $freed 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads} {
    continue
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} $master]} {
      continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set dead 0
          }
        }
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && $other ne $net && [$iterm getSigType] eq "SIGNAL"} {
        lappend freed [$other getName]
        lappend lost_pins [$other getName]
      }
    }
    odb::dbInst_destroy $driver
    incr swept
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: $swept old cone cells swept"

# Hang the new flip-flops on the clock of their nearest peer
# Only these leaf connections change in the clock tree.
foreach register $eco_registers {
  lassign $register name master clock peers
  set inst [dict get $cell_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach peer $peers {
    set peer_inst [kpd_eco_inst $peer]
    if {$peer_inst eq "NULL"} {
      continue
    }
    lassign [$peer_inst getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer_inst
      set best_distance $distance
    }
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  puts "eco: $name clocked from [$clock_net getName] beside [$best getName]"
}

# Stitch the new flip-flops into the chain of their nearest neighbour
# The new flip-flop goes between a scan flip-flop and its successor, so no
# chain gains or loses an end and the scan ports keep their nets.
foreach register $eco_registers {
  set name [lindex $register 0]
  set inst [dict get $cell_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate [$block getInsts] {
    if {$candidate eq $inst || ![string match SDFH* [[$candidate getMaster] getName]]} {
      continue
    }
    set output [[$candidate findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set successor ""
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
        set successor $iterm
      }
    }
    if {$successor eq ""} {
      continue
    }
    lassign [$candidate getLocation] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_successor $successor
      set best_distance $distance
    }
  }
  # Take the scan enable from the neighbour's branch of the buffered net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  [$inst findITerm SI] connect [[$best findITerm QN] getNet]
  lappend lost_pins [[[$best findITerm QN] getNet] getName]
  $best_successor disconnect
  $best_successor connect [kpd_eco_output_net [$inst findITerm QN]]
  puts "eco: $name on the chain after [$best getName], before [[$best_successor getInst] getName]"
}

# Tie the new cells to the supplies
global_connect

# Legalize with every unchanged cell locked
proc kpd_eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
kpd_eco_legalize $before

# Repair timing at both corners
# The unchanged nets keep their extracted parasitics, and the new ones are
# estimated from placement. The final report extracts them all again.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(KPD_ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design_helper
repair_timing_helper
kpd_eco_legalize $before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Find what changed and the nets to reroute
# Every signal net of an added, resized or moved instance is routed again,
# with the nets that lost pins.
set after [kpd_eco_snapshot]
set changed {}
set added 0
set resized 0
set moved 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    lappend changed $name
  } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
    incr resized
    lappend changed $name
  } elseif {$state ne [dict get $before $name]} {
    incr moved
    lappend changed $name
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
foreach inst $taken {
  lappend changed [$inst getName]
}
puts "eco: $added added, $removed removed, $resized resized, $moved moved, [llength $taken] spares used"

set touched {}
foreach name $changed {
  foreach iterm [[kpd_eco_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets whose pin lists changed also count, and new nets
foreach name [lsort -unique $lost_pins] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || ![llength [$net getITerms]]} {
    continue
  }
  dict set touched [$net getName] $net
}
set touched_nets [dict values $touched]

# Reroute the touched nets
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched_nets] nets rerouted"

# Free the nets that stopped an earlier route
# An ECO route on a routed block can stop with DRT-1231 on a pin of a net
# that the ECO left alone, and a second detailed_route in the same session
# started from 14,000 markers. Such pins are kept in a file, and the next run
# of the stage routes their nets again from the guides, like the edited nets.
set stops_file $::env(KPD_ECO_STOPS)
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
    puts "eco: [$net getName] on $pin routed again"
  }
}
global_route -end_incremental

# Route, and keep the pins that stop the router for the next run
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  if {![llength $pins]} {
    utl::error FLW 954 "the ECO route stopped: $message"
  }
  set handle [open $stops_file a]
  puts $handle [join $pins "\n"]
  close $handle
  utl::error FLW 955 "the ECO route stopped at [join $pins {, }], kept in $stops_file for the next run"
}
if {![design_is_routed]} {
  utl::error FLW 953 "the ECO route left nets unrouted"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the result
# No extraction comes before this: extract_parasitics drops the router's
# patches from the wires. The final report extracts the written database.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
