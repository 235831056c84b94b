# Flat timing across lane and top

# Usage: [KPD_LEVEL=top|lane] [KPD_MODE=func|shift] [KPD_CORNER=SS|FF] sta -no_splash -exit scripts/flat_timing.tcl
# Other settings, with their defaults, are read below. Times are in ps.
set start [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc progress {text} {
  puts [format "flat: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
  flush stdout
}

proc fail {text} {
  lappend ::failures $text
  puts "flat: FAIL $text"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

set level [setting KPD_LEVEL top]
set mode [setting KPD_MODE func]
set corner [setting KPD_CORNER SS]
set signoff_dir [setting KPD_SIGNOFF_DIR $root/build/signoff]
set lane_netlist [setting KPD_LANE_NETLIST $signoff_dir/lane/layout/final.v]
set lane_spef [setting KPD_LANE_SPEF $signoff_dir/lane/parasitics/$corner.spef]
set top_netlist [setting KPD_TOP_NETLIST $signoff_dir/top/layout/final.v]
set top_spef [setting KPD_TOP_SPEF $signoff_dir/top/parasitics/$corner.spef]
set out [setting KPD_OUT $root/build/flat/$level/$mode/$corner]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
file mkdir $out

if {[catch {

# Check the inputs
if {$level ni {top lane}} { error "KPD_LEVEL must be top or lane, not $level" }
if {$mode ni {func shift}} { error "KPD_MODE must be func or shift, not $mode" }
set role [dict get {SS slow FF fast} $corner]
set inputs [list $lane_netlist $lane_spef]
if {$level eq "top"} {
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file readable $file]} { error "missing input $file" }
  progress "input [file normalize $file]"
}
progress "level $level, mode $mode, corner $corner"

# Read the corner's cells and SRAMs
# The clock gate's falling arc carries a when condition that also disables
# its default arc, so a gate held open passes no rising edge and its
# registers go untimed. A run-time copy of each SEQ library drops it.
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set lib_copy [setting KPD_LIB_COPY $root/build/flat/liberty]
file mkdir $lib_copy
catch {suppress_msg 1212}
foreach vt {RVT LVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz] {
    read_liberty $file
  }
  set seq asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $lib_dir/$seq]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} { error "$seq: the clock gate condition was not found" }
  set channel [open $lib_copy/$seq w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $lib_copy/$seq
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
progress "Liberty read"

# Link the netlists
read_verilog $lane_netlist
if {$level eq "top"} {
  read_verilog $top_netlist
  link_design kpd_top
} else {
  link_design kpd_lane
}
set lanes {}
if {$level eq "top"} {
  set lanes [get_cells -filter "ref_name == kpd_lane" *]
  if {[llength $lanes] != 8} { error "found [llength $lanes] kpd_lane instances, not 8" }
}
progress "linked [llength [get_cells -hierarchical *]] cells, [llength $lanes] lanes"

# Read the parasitics, each lane copy under its own path
if {$level eq "top"} {
  read_spef $top_spef
  foreach instance $lanes {
    read_spef -path [get_full_name $instance] $lane_spef
  }
} else {
  read_spef $lane_spef
}
progress "parasitics read"

# Check the annotation
# Drivers whose nets reach no load (unused sum outputs, dummy clock loads)
# have no extracted wire and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} { error "cannot read report_parasitic_annotation" }
set unannotated {}
set partial {}
set section none
foreach line [split $text \n] {
  if {[regexp {Found (\d+) (partially )?unannotated} $line -> count partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::get_port_pin_error pin $name]
  set net [$pin net]
  set loads 0
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} { incr loads }
    }
    $pins finish
  }
  if {$section eq "partial" || $loads} {
    lappend $section $name
  }
}
set annotation $out/annotation.rpt
set channel [open $annotation w]
puts $channel "loaded nets without parasitics: [llength $unannotated]"
puts $channel [join $unannotated \n]
puts $channel "nets with some loads without parasitics: [llength $partial]"
puts $channel [join $partial \n]
close $channel
progress "annotation: [llength $unannotated] loaded drivers unannotated, [llength $partial] partly"
if {[llength $unannotated] || [llength $partial]} {
  fail "[llength $unannotated] loaded nets unannotated, [llength $partial] partly, see $annotation"
}

# Cut the core clock period when asked
set period_ns [setting KPD_PERIOD_NS ""]
if {$period_ns ne ""} {
  rename create_clock sdc_create_clock
  proc create_clock {args} {
    if {[lsearch -exact $args clk] >= 0 && [set at [lsearch -exact $args -period]] >= 0} {
      lset args $at+1 [expr {$::period_ns * 1000.0}]
    }
    uplevel 1 [list sdc_create_clock {*}$args]
  }
  progress "clk period set to $period_ns ns"
}

# Constrain as sign-off does
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# Keep the SRAMs out of the mean clock arrival
# Sign-off's SDC library takes the macros from the OpenROAD database, which
# sta lacks, and would then count the SRAM clock pins as registers and pick
# another reference register than sign-off does.
trace add execution source leave {apply {{command args} {
  if {[info commands ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} { return {fakeram_256x64 fakeram_256x128} }
  }
}}}
set sdc [expr {$level eq "top" ? "constraints/kpd_top.sdc" : "constraints/kpd_lane.sdc"}]
set here [pwd]
cd $root
source $sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$level eq "top"} {
  # The SRAMs inside the lanes keep the lane's typical-view derate
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]
}
foreach key [array names ::clock_arrival::chosen] {
  progress "port budgets count from [lindex [split $key ,] 1]"
}
progress "constraints read from $sdc"

# Report setup and hold
set slacks {}
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  dict set slacks $check [list $worst $total]
  report_checks -path_delay $side -group_path_count 5 -fields {capacitance slew input_pin net} -digits 1 > $out/$check.rpt
  progress [format "%s worst slack %.1f ps, total negative %.1f ps" $check $worst $total]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps at %s, see %s" $check $worst $corner $out/$check.rpt]
  }
}

# Read each register's clock arrival
# The arrival is midway between early and late, as the port budgets count
# it. The SRAMs are no sinks of the register tree.
set macros {fakeram_256x64 fakeram_256x128}
set arrivals [dict create]
set clocked [dict create]
set latencies [::clock_arrival::latencies $macros]
if {![dict exists $latencies clk]} { error "clk reaches no register" }
dict for {pin corners} [dict get $latencies clk] {
  dict set arrivals [get_full_name $pin] [expr {[lindex $corners 1] * 1e12}]
  dict set clocked [get_full_name [$pin instance]] [get_full_name $pin]
}
set period [expr {[[sta::find_clock clk] period] * 1e12}]
set limit [expr {max(0.05 * $period, 30.0)}]
set registers [dict keys $arrivals]
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
progress [format "clk reaches %d registers, mean arrival %.1f ps, port register limit %.1f ps" [llength $registers] $mean $limit]

proc spread {pins} {
  set values [lmap pin $pins { dict get $::arrivals $pin }]
  if {![llength $values]} {
    return [list 0 - - -]
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Find the register farthest from a reference arrival
proc farthest {pins reference} {
  set found {0.0 -}
  foreach pin $pins {
    set distance [expr {abs([dict get $::arrivals $pin] - $reference)}]
    if {$distance > [lindex $found 0]} {
      set found [list $distance $pin]
    }
  }
  return $found
}

# Find the clock pins of the registers that own the pins
proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $::clocked $instance]} {
      dict set found [dict get $::clocked $instance] 1
    }
  }
  dict keys $found
}

# Report insertion delay by block
set clock_report [open $out/clock.rpt w]
puts $clock_report "Clock insertion delay (ps), $mode $corner"
puts $clock_report [format "%-10s %7s %8s %8s %8s" block registers min max mean]
set groups [dict create]
foreach pin $registers {
  set block all
  if {$level eq "top"} {
    set block top
    regexp {^(u_lane\d+)/} $pin -> block
  }
  dict lappend groups $block $pin
}
if {$level eq "top"} {
  dict set groups all $registers
}
foreach block [lsort [dict keys $groups]] {
  puts $clock_report [format "%-10s %7d %8.1f %8.1f %8.1f" $block {*}[spread [dict get $groups $block]]]
}

# Report the port registers against the limit
set worst_skew 0.0
set worst_where ""
if {$level eq "lane"} {
  # Registers on port paths, found as sign-off finds them
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && ![sta::is_clock_src [sta::get_port_pin_error port $port]]} {
      lappend inputs $port
    }
  }
  set captured {}
  foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      lappend captured [[$end target_clk_path] pin]
    }
  }
  set launched [get_fanin -to [get_ports -filter "direction == output" *] -flat -startpoints_only]
  set ports [clock_pins [concat $captured $launched]]
  lassign [spread $ports] count low high average
  lassign [farthest $ports $mean] worst_skew worst_where
  if {!$count} { error "no port register found" }
  puts $clock_report "\nPort registers against the mean of all registers ([format %.1f $mean] ps)"
  puts $clock_report [format "%7s %8s %8s %8s %8s  %s" registers min max mean farthest register]
  puts $clock_report [format "%7d %8.1f %8.1f %8.1f %8.1f  %s" $count $low $high $average $worst_skew $worst_where]
} else {
  # Registers on both sides of each lane's pix_, kp_ and cfg_ pins
  puts $clock_report "\nRegisters at the lane boundaries; farthest is from the mean of all registers ([format %.1f $mean] ps)"
  puts $clock_report [format "%-8s %5s %8s %8s %8s %5s %8s %8s %8s %10s %8s  %s" lane top min max mean lane min max mean difference farthest register]
  set boundary [dict create]
  foreach instance $lanes {
    set name [get_full_name $instance]
    set top_side {}
    set lane_side {}
    set into {}
    set out_of {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![regexp {^(pix|kp|cfg)_} [$pin port_name]]} continue
      if {[sta::pin_direction $pin] eq "input"} {
        lappend into $pin
        lappend top_side {*}[get_fanin -to $pin -flat -startpoints_only]
        lappend lane_side {*}[get_fanout -from $pin -flat -endpoints_only]
      } else {
        lappend out_of $pin
        lappend lane_side {*}[get_fanin -to $pin -flat -startpoints_only]
        lappend top_side {*}[get_fanout -from $pin -flat -endpoints_only]
      }
    }
    $pins finish
    dict set boundary $name [list $into $out_of]
    set top_side [clock_pins $top_side]
    set lane_side [clock_pins $lane_side]
    lassign [spread $top_side] top_count top_low top_high top_mean
    lassign [spread $lane_side] lane_count lane_low lane_high lane_mean
    if {!$top_count || !$lane_count} {
      fail "$name: no port register found on one side of the boundary"
      continue
    }
    set difference [expr {$lane_mean - $top_mean}]
    lassign [farthest [concat $top_side $lane_side] $mean] distance register
    puts $clock_report [format "%-8s %5d %8.1f %8.1f %8.1f %5d %8.1f %8.1f %8.1f %10.1f %8.1f  %s" \
      $name $top_count $top_low $top_high $top_mean $lane_count $lane_low $lane_high $lane_mean $difference $distance $register]
    foreach figure [list [expr {abs($difference)}] $distance] where [list "$name mean difference" $register] {
      if {$figure > $worst_skew} {
        set worst_skew $figure
        set worst_where $where
      }
    }
  }
}
close $clock_report
puts [exec cat $out/clock.rpt]
progress [format "port registers: worst %.1f ps (%s) against %.1f ps" $worst_skew $worst_where $limit]
if {$worst_skew > $limit} {
  fail [format "port registers %.1f ps off (%s), over %.1f ps" $worst_skew $worst_where $limit]
}

# Report paths across each lane boundary
if {$level eq "top"} {
  set table [list [format "%-8s %10s %10s %10s %10s" lane "in setup" "in hold" "out setup" "out hold"]]
  set paths {}
  dict for {name sides} $boundary {
    set row {}
    foreach through $sides direction {into "out of"} {
      foreach side {max min} {
        set ends [sta::find_timing_paths -through $through -path_delay $side -group_path_count 1]
        lappend row [expr {[llength $ends] ? [ps [[lindex $ends 0] slack]] : "-"}]
        sta::redirect_string_begin
        report_checks -through $through -path_delay $side -fields {capacitance slew input_pin net} -digits 1
        lappend paths "Worst $side path $direction $name" [sta::redirect_string_end]
      }
    }
    lappend table [format "%-8s %10s %10s %10s %10s" $name {*}$row]
  }
  set channel [open $out/boundary.rpt w]
  puts $channel "Worst slack (ps) of paths across the lane boundaries, $mode $corner"
  puts $channel [join $table \n]
  puts $channel [join $paths \n]
  close $channel
  puts "Worst slack (ps) of paths across the lane boundaries, $mode $corner"
  puts [join $table \n]
  progress "boundary paths in $out/boundary.rpt"
}

# Write the figures for the wrapper
set channel [open $out/figures.tsv w]
puts $channel [join [list level mode corner setup_wns setup_tns hold_wns hold_tns unannotated period mean_arrival port_skew port_limit] \t]
puts $channel [join [list $level $mode $corner {*}[dict get $slacks setup] {*}[dict get $slacks hold] \
  [expr {[llength $unannotated] + [llength $partial]}] [format %.1f $period] [format %.1f $mean] [format %.1f $worst_skew] [format %.1f $limit]] \t]
close $channel

} message]} {
  fail "cannot run: $message"
}

if {[llength $failures]} {
  puts "flat $level $mode $corner: FAIL"
  foreach failure $failures { puts "  $failure" }
  exit 1
}
puts "flat $level $mode $corner: PASS"
exit 0
