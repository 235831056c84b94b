# Abstract views

# One corner per session: with several loaded, write_timing_model gives every
# view the slow clock-to-output.
set corner $::env(KPD_VIEW_CORNER)
foreach library $::env(KPD_VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(KPD_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints without the driving cell, which the model would add to every arc
set ::env(KPD_VIEWS) 1
set ::clock_tree_built $::env(KPD_VIEW_TREE)
read_sdc $::env(KPD_SDC)
if {[info exists ::env(KPD_VIEW_SPEF)] && $::env(KPD_VIEW_SPEF) ne ""} {
  read_spef $::env(KPD_VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Clock ports at the transition that the parent delivers
# The block's SDC gives every input one transition, the clock included, and
# the model's clock arcs have no input-transition axis, so the view keeps
# whatever the clock root saw here. At 60 ps the lane's clock-to-output came
# out 10.3 ps later at FF than at the 11.8 ps that top-18's lane clock
# buffers deliver (lane-7, kp_data[56]).
if {[info exists ::env(KPD_VIEW_CLOCK_TRANSITION)] && $::env(KPD_VIEW_CLOCK_TRANSITION) ne ""} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set_input_transition $::env(KPD_VIEW_CLOCK_TRANSITION) [get_ports [get_full_name $source]]
    }
  }
  utl::info FLW 964 "clock ports of the view at $::env(KPD_VIEW_CLOCK_TRANSITION) ps"
}

set name [[ord::get_db_block] getName]
set view $::env(KPD_VIEW_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $view

# Measure what the derates take inside the block at each input
# write_timing_model times the block without its derates, and the parent
# derates only the model's delay arcs, not its checks. At lane-7's
# pix_data[31] the fast view gave a hold constraint of 133.2 ps where the
# derated lane needs 149.8 ps, and flat timing of top-17 missed hold there
# by 3.6 ps while the top read +13.2 ps. Each input's setup and hold
# constraints grow by what the derates cost between the pin and its
# register. The input delays count from a clock pin inside the block, whose
# derated arrival belongs to the parent, so the change in the pin's own
# arrival is taken back out.
proc kpd_port_timing {port delay} {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set start [lindex [get_property $path points] 0]
  return [list [get_property $path slack] [get_property $start arrival]]
}
set derated [dict create]
foreach port [all_inputs -no_clocks] {
  dict set derated [get_full_name $port] [list [kpd_port_timing $port min] [kpd_port_timing $port max]]
}
unset_timing_derate
set margins [dict create]
dict for {port timing} $derated {
  lassign $timing hold setup
  set object [get_ports $port]
  set plain_hold [kpd_port_timing $object min]
  set plain_setup [kpd_port_timing $object max]
  set extra_hold 0.0
  set extra_setup 0.0
  if {[llength $hold] && [llength $plain_hold]} {
    lassign $hold slack arrival
    lassign $plain_hold plain_slack plain_arrival
    set extra_hold [expr {max(0.0, $plain_slack - $slack - ($plain_arrival - $arrival))}]
  }
  if {[llength $setup] && [llength $plain_setup]} {
    lassign $setup slack arrival
    lassign $plain_setup plain_slack plain_arrival
    set extra_setup [expr {max(0.0, $plain_slack - $slack + ($plain_arrival - $arrival))}]
  }
  dict set margins $port [list $extra_hold $extra_setup]
}

# Add the derates' cost to each input's constraints
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set edited {}
set group ""
set kind ""
set count 0
set worst_hold 0.0
set worst_setup 0.0
foreach line $lines {
  regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> group
  regexp {timing_type : (\w+);} $line -> kind
  if {[regexp {^(hold|setup)_} $kind] && [dict exists $margins $group]
      && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    lassign [dict get $margins $group] extra_hold extra_setup
    set extra [expr {[string match hold_* $kind] ? $extra_hold : $extra_setup}]
    set line [format "%s%.5f%s" $head [expr {$value + $extra}] $tail]
    set worst_hold [expr {max($worst_hold, $extra_hold)}]
    set worst_setup [expr {max($worst_setup, $extra_setup)}]
    incr count
  }
  lappend edited $line
}
set file [open $view w]
puts -nonewline $file [join $edited "\n"]
close $file
if {!$count} {
  utl::error FLW 963 "no input constraint of $view took the derates"
}
utl::info FLW 962 [format "derates added to %d input constraints of %s, up to %.1f ps hold and %.1f ps setup" \
  $count $view $worst_hold $worst_setup]

# Clock-to-output arcs of a hold view at the earliest arrival
# write_timing_model tabulates each output's latest arrival, and the parent
# times hold with that one table too. At FF, lane-7's kp_data[56] had its
# view 14 ps later than its earliest arrival, and flat timing of top-18-fix
# missed hold by 13.5 ps at band registers behind lane 6's kp_data outputs
# where the top read +11.1 ps. A hold view's arcs move by the difference
# between the earliest and the latest arrival at each output and edge,
# taken without derates and external load, as the model is.
if {[info exists ::env(KPD_VIEW_EARLY_OUTPUTS)] && $::env(KPD_VIEW_EARLY_OUTPUTS)} {
  set_load 0 [all_outputs]
  proc kpd_output_arrival {port edge delay} {
    set paths [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      return {}
    }
    return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
  }
  set shifts [dict create]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set early [kpd_output_arrival $port $edge min]
      set late [kpd_output_arrival $port $edge max]
      if {$early ne "" && $late ne ""} {
        dict set shifts [get_full_name $port] $edge [expr {$early - $late}]
      }
    }
  }
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set edited {}
  set group ""
  set kind ""
  set table ""
  set count 0
  set largest 0.0
  foreach line $lines {
    regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> group
    regexp {timing_type : (\w+);} $line -> kind
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {$kind eq "rising_edge" && $table in {cell_rise cell_fall} && [dict exists $shifts $group]
        && [regexp {^(\s*values\(")([-0-9.,\s]+)("\);)$} $line -> head values tail]} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      if {[dict exists $shifts $group $edge]} {
        set shift [dict get $shifts $group $edge]
        set moved {}
        foreach value [split $values ,] {
          lappend moved [format %.5f [expr {[string trim $value] + $shift}]]
        }
        set line "$head[join $moved ,]$tail"
        set largest [expr {min($largest, $shift)}]
        incr count
      }
    }
    lappend edited $line
  }
  set file [open $view w]
  puts -nonewline $file [join $edited "\n"]
  close $file
  if {!$count} {
    utl::error FLW 965 "no clock-to-output arc of $view moved to its earliest arrival"
  }
  utl::info FLW 966 [format "%d clock-to-output tables of %s at the earliest arrival, up to %.1f ps earlier" \
    $count $view [expr {-$largest}]]
}

# Hold every data input to the transition that the block's SDC assumes
# OpenSTA takes no set_max_transition on an instance pin, so the parent sees
# the limit only as a pin attribute of the view. The clock pin is left to
# the clock slew limit.
if {[info exists ::input_transition]} {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set edited {}
  set group ""
  set count 0
  foreach line $lines {
    regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> group
    lappend edited $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && ![string match clk* $group]} {
      lappend edited "${indent}max_transition : $::input_transition;"
      incr count
    }
  }
  set file [open $view w]
  puts -nonewline $file [join $edited "\n"]
  close $file
  utl::info FLW 961 "max_transition $::input_transition on $count input pins and buses of $view"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(KPD_VIEW_DIR)/$name.lef
}
utl::info FLW 960 "wrote the $corner view of $name from $::env(KPD_VIEW_ODB)"
