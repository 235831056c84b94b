# Clock arrival inside a block, beside its abstract views
#
# Flat timing counts the port budgets and the port-register window from the
# mean clock arrival of every register, and the lanes hold 93% of them. The
# top sees a lane only through its view, whose clock arcs give the earliest
# and latest register but not the mean. This script writes, for one corner,
# the mean arrival of the block's registers and of its boundary registers
# (those on the pix_, kp_ and cfg_ ports), counted from the block's clock
# pin as the sign-off's SDC library counts them (midway between early and
# late), so that the parent can set its own register tree against them.
# One corner per session, as for the views.

set corner $::env(KPD_VIEW_CORNER)
foreach library $::env(KPD_VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(KPD_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(KPD_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(KPD_SDC)
read_spef $::env(KPD_VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]
if {[info exists ::env(KPD_VIEW_CLOCK_TRANSITION)] && $::env(KPD_VIEW_CLOCK_TRANSITION) ne ""} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set_input_transition $::env(KPD_VIEW_CLOCK_TRANSITION) [get_ports [get_full_name $source]]
    }
  }
}

# Registers of the clock, the SRAMs left out as flat timing leaves them out
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set latencies [::clock_arrival::latencies $macros]
if {![dict exists $latencies clk]} {
  utl::error FLW 945 "view clock: clk reaches no register"
}
set arrivals [dict create]
dict for {pin corners} [dict get $latencies clk] {
  if {[dict size $corners] != 1} {
    utl::error FLW 946 "view clock: [dict size $corners] corners loaded, one expected"
  }
  dict set arrivals [get_full_name [$pin instance]] [expr {[lindex $corners 1] * 1e12}]
}

# Boundary registers: the start points behind each output and the end
# points behind each input of the pix_, kp_ and cfg_ ports
set boundary [dict create]
foreach port [get_ports -quiet {pix_* kp_* cfg_*}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -flat -endpoints_only]
  } else {
    set ends [get_fanin -to $port -flat -startpoints_only]
  }
  foreach end $ends {
    if {[catch {get_cells -of_objects $end} cell] || $cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $arrivals $name]} {
      dict set boundary $name [dict get $arrivals $name]
    }
  }
}
if {![dict size $boundary]} {
  utl::error FLW 947 "view clock: no boundary register found"
}

proc kpd_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set all [dict values $arrivals]
set edge [dict values $boundary]
set name [[ord::get_db_block] getName]
set path $::env(KPD_VIEW_DIR)/${name}_$corner.clock
set file [open $path w]
puts $file "# Clock arrival inside $name at the $corner corner, in ps from its clock pin,"
puts $file "# midway between early and late; written by flow/lib/view_clock.tcl"
puts $file "# from $::env(KPD_VIEW_ODB)"
puts $file [format "registers %d" [llength $all]]
puts $file [format "mean %.2f" [kpd_mean $all]]
puts $file [format "boundary_registers %d" [llength $edge]]
puts $file [format "boundary_mean %.2f" [kpd_mean $edge]]
puts $file [format "boundary_min %.2f" [tcl::mathfunc::min {*}$edge]]
puts $file [format "boundary_max %.2f" [tcl::mathfunc::max {*}$edge]]
close $file
utl::info FLW 948 [format "%s at %s: %d registers, mean clock arrival %.1f ps; %d boundary registers, %.1f to %.1f ps, mean %.1f ps" \
  $name $corner [llength $all] [kpd_mean $all] [llength $edge] [tcl::mathfunc::min {*}$edge] \
  [tcl::mathfunc::max {*}$edge] [kpd_mean $edge]]
