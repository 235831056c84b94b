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
