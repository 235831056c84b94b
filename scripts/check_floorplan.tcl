# Floorplan and scan check

# Usage: KPD_LEVEL=lane|top KPD_PLACED=placed.odb [KPD_SYNTH=synth.odb, for the lane]
#        KPD_SETTINGS="NAME: value lines from the flow" openroad -exit check_floorplan.tcl

set level $::env(KPD_LEVEL)
set failures 0

# Report one result and count failures
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

# Flow settings
set settings {}
foreach line [split $::env(KPD_SETTINGS) "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    error "flow setting $key was not given"
  }
  return [dict get $settings $key]
}

puts "check_floorplan: reading $::env(KPD_PLACED)"
read_db $::env(KPD_PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance 2

# Rectangle of an object in micrometres
proc box_um {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# Area of standard cells and macros in a block
proc cell_areas {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Gap between a macro and the one it stands on: two rows, rounded up to
# the 48 nm grid that place_macro snaps to
proc stack_gap {upper lower} {
  set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
  return [expr {$gap > 0.539 && $gap < 0.589}]
}

# Side of a macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {$sum / $count}]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$middle > $center ? "east" : "west"}]
}

# Ports whose names match a pattern
proc ports_matching {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Edge, layer and extent of a port's pins
proc port_place {bterm} {
  global die
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend boxes $shape
    }
  }
  if {![llength $boxes]} {
    return {none {} 0 0}
  }
  set shape [lindex $boxes 0]
  set layer [[$shape getTechLayer] getName]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  if {[$shape yMax] == [$die yMax]} {
    set edge north
  } elseif {[$shape yMin] == [$die yMin]} {
    set edge south
  } elseif {[$shape xMin] == [$die xMin]} {
    set edge west
  } elseif {[$shape xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  return [list $edge $layer $x $y]
}

# Check that every port of a group lies on an edge, on a layer, within a span
proc check_ports {name pattern edge layer low high} {
  set faults {}
  set ports [ports_matching $pattern]
  foreach bterm $ports {
    lassign [port_place $bterm] side pin_layer x y
    set along [expr {$edge in {north south} ? $x : $y}]
    if {$side ne $edge || $pin_layer ne $layer || $along < $low || $along > $high} {
      lappend faults "[$bterm getName] $side $pin_layer [format %.2f $along]"
    }
  }
  check "pins $name" [expr {[llength $ports] && ![llength $faults]}] \
    "[llength $ports] ports on the $edge edge, $layer, within [format %.2f $low] to [format %.2f $high] um[expr {[llength $faults] ? ", off: [lrange $faults 0 4]" : ""}]"
}

# Loads reached from a net through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Driver of a net traced back through buffers and inverters
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Follow one chain from its scan-in port; elements are scan flip-flops or blocks
proc trace_chain {in_port} {
  global block
  set members {}
  set net [[$block findBTerm $in_port] getNet]
  while {1} {
    set next {}
    foreach load [loads_through_buffers $net] {
      if {[string match "*dbBTerm*" $load]} {
        if {[string match "scan_out*" [$load getName]]} {
          lappend next [list port [$load getName]]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [list flop [$load getInst]]
      } elseif {[string match "scan_in*" [[$load getMTerm] getName]]} {
        lappend next [list block $load]
      }
    }
    if {[llength $next] != 1} {
      return [list $members "chain breaks after [llength $members] elements with [llength $next] successors"]
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      return [list $members $item]
    }
    if {[llength $members] > 100000} {
      return [list $members "chain does not end"]
    }
    if {$kind eq "flop"} {
      lappend members $item
      set net [[$item findITerm QN] getNet]
    } else {
      set inst [$item getInst]
      set out [string map {scan_in scan_out} [[$item getMTerm] getName]]
      lappend members "[$inst getName]/$out"
      set net [[$inst findITerm $out] getNet]
    }
    if {$net eq "NULL"} {
      return [list $members "chain output unconnected"]
    }
  }
}

# Clock port of a register through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chains: each port pair joined, every scan flip-flop on one chain of its clock
proc check_chains {count domains {balanced 1}} {
  global block
  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [trace_chain "scan_in\[$chain\]"] members end
    set flops [lsearch -all -inline -glob $members "*dbInst*"]
    set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
    set expected [lindex $domains $chain]
    check "chain $chain" [expr {$end eq "scan_out\[$chain\]" && $clocks eq $expected}] \
      "[llength $members] elements, ends at $end, clocked by [join $clocks {, }]"
    foreach flop $flops {
      dict incr on_chain [$flop getName]
    }
    lappend lengths [llength $members]
  }
  set scan 0
  set twice 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
      incr scan
      if {[dict exists $on_chain [$inst getName]] && [dict get $on_chain [$inst getName]] > 1} {
        incr twice
      }
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
      lappend plain [$inst getName]
    }
  }
  check "scan flip-flops on chains" [expr {[dict size $on_chain] == $scan && !$twice}] \
    "$scan scan flip-flops, [dict size $on_chain] on chains"
  puts "check_floorplan: note: [llength $plain] registers stay off the chains (reset synchronizers, synchronizer first stages)[expr {[llength $plain] ? ": [lrange $plain 0 7]" : ""}]"
  if {$balanced} {
    check "chain balance" [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 0.02 * [tcl::mathfunc::max {*}$lengths] + 4}] \
      "lengths [join $lengths {, }]"
  } else {
    puts "check_floorplan: note: chain elements [join $lengths {, }], a block's chain counting as one"
  }
}

# Test controls: every scan enable and clock gate test pin is a buffered scan_en
proc check_scan_enable {} {
  global block
  set faults 0
  set pins 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
      set pin SE
    } elseif {[string match "ICG*" $master]} {
      set pin SE
    } else {
      continue
    }
    incr pins
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [source_through_buffers $net] ne "scan_en"} {
      incr faults
    }
  }
  check "scan enable" [expr {$pins && !$faults}] "$pins enable pins, $faults not driven by scan_en through buffers"
}

# Layers: flow settings and the grid
# Supply pins must lie on the top supply layer; at the top, rails and straps
# that end on the die edge also carry pins there, which are only noted.
proc check_layers {signal_top supply_top {edge_supply_pins 0}} {
  global block
  check "routing layers" [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq $signal_top}] \
    "flow routes signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
  set tech [ord::get_db_tech]
  set supply_pins {}
  set edge_pins {}
  set top_number [[$tech findLayer $signal_top] getRoutingLevel]
  set high {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $supply_top] getRoutingLevel]} {
          lappend high [$layer getName]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          set layer [$shape getTechLayer]
          if {[$net getSigType] in {POWER GROUND}} {
            if {[$layer getName] eq $supply_top} {
              dict set supply_pins [$bterm getName] 1
            } elseif {$edge_supply_pins} {
              dict set edge_pins "[$bterm getName]:[$layer getName]" 1
            } else {
              lappend high "[$bterm getName]:[$layer getName]"
            }
          } elseif {[$layer getRoutingLevel] > $top_number} {
            lappend high "[$bterm getName]:[$layer getName]"
          }
        }
      }
    }
  }
  set high [lsort -unique $high]
  if {[dict size $supply_pins] != 2} {
    lappend high "supply pins on $supply_top for [dict size $supply_pins] of 2 nets"
  }
  if {[dict size $edge_pins]} {
    puts "check_floorplan: note: supply pins on the die edge: [lsort [dict keys $edge_pins]]"
  }
  check "grid and pin layers" [expr {![llength $high]}] \
    "supply grid and pins up to $supply_top, signal pins up to $signal_top[expr {[llength $high] ? ", off: [lrange $high 0 5]" : ""}]"
}

# ---------------------------------------------------------------------------
if {$level eq "lane"} {

  # Outline: whole rows over the region table, 2.16 um margins, a lane and
  # the top's 9.936 um channel spanning an even number of 10.8 um M7 strap
  # pitches
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set core_height [um [$core dy]]
  set core_width [um [$core dx]]
  set rows [expr {$core_height / $row_height}]
  check "core height" [expr {abs($rows - round($rows)) < 0.001 && $rows >= 312}] \
    "[format %.3f $core_height] um, [format %.2f $rows] rows"
  set pitches [expr {([um [$die dx]] + 9.936) / 10.8}]
  check "lane pitch" [expr {abs($pitches - round($pitches)) < 0.0001 && round($pitches) % 2 == 0}] \
    [format "%.3f strap pitches of the top" $pitches]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check "die aspect ratio" [expr {$aspect <= 2.2}] \
    [format "%.3f:1 (%.3f x %.3f um, at most 2.2:1)" $aspect [um [$die dx]] [um [$die dy]]]
  set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
  check "core margins" [expr {[lsort -unique $margins] eq {2.16}}] "[join $margins {, }] um"

  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(KPD_SYNTH)
  lassign [cell_areas [[$synth_db getChip] getBlock]] synth_cells synth_macros
  set start [expr {100.0 * ($synth_cells + $synth_macros) / ($core_width * $core_height)}]
  check "starting utilization" [expr {$start > 55.5 && $start <= 56.0}] \
    [format "%.2f%% (%.0f um2 of cells and %.0f um2 of macros in %.0f x %.2f um)" $start $synth_cells $synth_macros $core_width $core_height]
  lassign [cell_areas $block] placed_cells placed_macros
  set placed [expr {100.0 * ($placed_cells + $placed_macros) / ($core_width * $core_height)}]
  puts [format "check_floorplan: note: placed utilization %.2f%% (%.0f um2 of cells)" $placed $placed_cells]

  # Macro columns
  lassign [box_um $core] x0 y0 x1 y1
  set roles {
    table  fakeram_256x128 *u_rt*  MY east
    line0  fakeram_256x64  *u_lb0* MY east
    line1  fakeram_256x64  *u_lb1* MY east
    line2  fakeram_256x64  *u_lb2* R0 west
    line3  fakeram_256x64  *u_lb3* R0 west
    score  fakeram_256x64  *u_sb*  R0 west
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  check "macro count" [expr {[llength $macros] == 6}] "[llength $macros] macros"
  set place {}
  foreach {role master pattern orientation side} $roles {
    set found {}
    foreach inst $macros {
      # Read g_buffer[2].u_lb as u_lb2
      set name [string map {\\ {}} [$inst getName]]
      regsub -all {\[([0-9]+)\]\.u_lb} $name {.u_lb\1} name
      if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      check "macro $role" 0 "[llength $found] instances match $master $pattern"
      continue
    }
    set inst [lindex $found 0]
    dict set place $role [box_um [$inst getBBox]]
    check "macro $role" [expr {[$inst getOrient] eq $orientation && [pin_side $inst] eq $side}] \
      "[$inst getName] [$inst getOrient], pins facing [pin_side $inst]"
  }
  if {[dict size $place] == 6} {
    dict with place {}
    set flush [expr {abs([lindex $table 0] - $x0) < 0.001 && abs([lindex $table 1] - $y0) < 0.001
      && [stack_gap $line0 $line1] && abs([lindex $line1 1] - $y0) < 0.001
      && [stack_gap $line2 $line3] && abs([lindex $line3 1] - $y0) < 0.001
      && abs([lindex $line0 0] - [lindex $line1 0]) < 0.001 && abs([lindex $line2 0] - [lindex $line3 0]) < 0.001
      && abs([lindex $score 2] - $x1) < 0.001 && abs([lindex $score 1] - $y0) < 0.001}]
    check "macro columns" $flush "RT at the west edge, LB0 and LB2 two rows above LB1 and LB3 at the south edge, SB in the south-east corner"
    set widths [list [expr {[lindex $line0 0] - [lindex $table 2]}] [expr {[lindex $line2 0] - [lindex $line0 2]}] \
      [expr {[lindex $score 0] - [lindex $line2 2]}]]
    set total [tcl::mathop::+ {*}$widths]
    set shares [lmap width $widths {expr {round(100.0 * $width / $total)}}]
    check "logic columns" [expr {abs([lindex $shares 0] - 33) <= 2 && abs([lindex $shares 1] - 35) <= 2 && abs([lindex $shares 2] - 33) <= 2}] \
      "widths [join [lmap width $widths {format %.2f $width}] {, }] um, shares [join $shares {, }]% of the logic"

    # Keep-outs beside the macros
    set halo_x [setting MACRO_ROWS_HALO_X]
    set halo_y [setting MACRO_ROWS_HALO_Y]
    set intruders {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} {
        continue
      }
      lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
      foreach role [dict keys $place] {
        lassign [dict get $place $role] mx0 my0 mx1 my1
        if {$cx0 < $mx1 + $halo_x - 0.001 && $cx1 > $mx0 - $halo_x + 0.001
            && $cy0 < $my1 + $halo_y - 0.001 && $cy1 > $my0 - $halo_y + 0.001} {
          lappend intruders "[$inst getName] near $role"
        }
      }
    }
    check "macro keep-outs" [expr {![llength $intruders]}] \
      "no cell within $halo_x um beside or $halo_y um above a macro[expr {[llength $intruders] ? ", found [llength $intruders]: [lrange $intruders 0 3]" : ""}]"

    # Pins on the north edge over the logic columns
    set layer [setting IO_PLACER_V]
    check_ports configuration cfg_* north $layer [lindex $table 2] [lindex $line0 0]
    check_ports test scan_* north $layer [lindex $table 2] [lindex $line0 0]
    check_ports "lane number" lane_id* north $layer [lindex $table 2] [lindex $line0 0]
    check_ports pixels pix_* north $layer [lindex $line0 2] [lindex $line2 0]
    check_ports clock clk north $layer [lindex $line0 2] [lindex $line2 0]
    check_ports reset rst_n north $layer [lindex $line0 2] [lindex $line2 0]
    check_ports records kp_* north $layer [lindex $line2 2] $x1
  }

  # Scan
  check_chains 4 {clk clk clk clk}
  check_scan_enable

  # Layers
  check_layers M6 M6
}

# ---------------------------------------------------------------------------
if {$level eq "top"} {

  # Lanes: two rows of four, the upper row mirrored, 10 um apart at most
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kpd_lane" && [regexp {u_lane([0-9]+)$} [$inst getName] -> number]} {
      dict set lanes $number $inst
    }
  }
  check "lane count" [expr {[dict size $lanes] == 8}] "[dict size $lanes] lanes"
  if {[dict size $lanes] == 8} {
    set faults {}
    for {set lane 0} {$lane < 8} {incr lane} {
      set inst [dict get $lanes $lane]
      set expected [expr {$lane < 4 ? "R0" : "MX"}]
      if {[$inst getOrient] ne $expected} {
        lappend faults "u_lane$lane [$inst getOrient]"
      }
    }
    check "lane orientation" [expr {![llength $faults]}] "lanes 0 to 3 R0, 4 to 7 MX[expr {[llength $faults] ? ", off: $faults" : ""}]"
    lassign [box_um [[dict get $lanes 0] getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [[dict get $lanes 1] getBBox]] bx0 by0 bx1 by1
    lassign [box_um [[dict get $lanes 4] getBBox]] cx0 cy0 cx1 cy1
    lassign [box_um $die] dx0 dy0 dx1 dy1
    set channel [expr {$bx0 - $ax1}]
    set band [expr {$cy0 - $ay1}]
    set south [expr {$ay0 - $dy0}]
    set north [expr {$dy1 - $cy1}]
    check "channels and band" [expr {$channel <= 10.0 && $band <= 10.0}] \
      [format "channel %.3f um, band %.3f um" $channel $band]
    check "margins" [expr {abs($south - 4.0) < 0.5 && abs($north - 4.0) < 0.5}] [format "south %.3f um, north %.3f um" $south $north]
    set rows_ok 1
    for {set lane 0} {$lane < 8} {incr lane} {
      lassign [box_um [[dict get $lanes $lane] getBBox]] lx0 ly0 lx1 ly1
      set column [expr {$lane % 4}]
      set x_expected [expr {$column * ($ax1 - $ax0 + $channel)}]
      set y_expected [expr {$lane < 4 ? $ay0 : $cy0}]
      if {abs($lx0 - $x_expected) > 0.001 || abs($ly0 - $y_expected) > 0.001} {
        set rows_ok 0
      }
    }
    check "lane rows" $rows_ok "lanes 0 to 3 west to east in the lower row, 4 to 7 above them"

    # Pins: pixels and clock south and records north at the centre channel, APB and test west at the band
    set centre_low [expr {2 * ($ax1 - $ax0) + $channel}]
    set centre_high [expr {$centre_low + $channel}]
    check_ports pixels s_axis_* south [setting IO_PLACER_V] $centre_low $centre_high
    check_ports clock clk south [setting IO_PLACER_V] $centre_low $centre_high
    check_ports records m_axis_* north [setting IO_PLACER_V] $centre_low $centre_high
    foreach {name pattern} {APB apb_* "APB clock" pclk "APB reset" presetn test scan_*} {
      set faults {}
      set ports [ports_matching $pattern]
      foreach bterm $ports {
        lassign [port_place $bterm] side layer x y
        if {$side ne "west" || $layer ni [setting IO_PLACER_H] || $y < $ay1 || $y > $cy0} {
          lappend faults "[$bterm getName] $side $layer"
        }
      }
      check "pins $name" [expr {[llength $ports] && ![llength $faults]}] \
        "[llength $ports] ports on the west edge within the band[expr {[llength $faults] ? ", off: [lrange $faults 0 4]" : ""}]"
    }
  }

  # Scan: chains 0 to 7 on clk through their lanes, chain 8 on pclk
  check_chains 9 {clk clk clk clk clk clk clk clk pclk} 0
  check_scan_enable

  # Layers
  check_layers M7 M9 1
}

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
