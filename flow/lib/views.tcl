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
