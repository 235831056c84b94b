# Read-back check of hand-off constraints

set design $::env(KPD_SDC_DESIGN)
set mode $::env(KPD_SDC_MODE)
set sdc $::env(KPD_SDC_FILE)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "check_sdc: FAIL $text"
}

# Expected clocks (ps) and the inputs that carry a path bound, not a delay
set expected [dict create \
  kpd_lane,func {clocks {clk 1000} untimed {}} \
  kpd_lane,shift {clocks {clk 10000} untimed {}} \
  kpd_top,func {clocks {clk 1000 pclk 5000} untimed {rst_n presetn}} \
  kpd_top,shift {clocks {clk 10000 pclk 10000} untimed {rst_n presetn}}]
if {![dict exists $expected $design,$mode]} {
  puts "check_sdc: FAIL no expectation for $design in mode $mode"
  exit 1
}
set clocks [dict get $expected $design,$mode clocks]
set untimed [dict get $expected $design,$mode untimed]
set case_value [expr {$mode eq "shift" ? 1 : 0}]

# Link the hand-off netlist
suppress_msg 1212
foreach library $::env(KPD_SDC_LIBS) {
  read_liberty $library
}
foreach netlist $::env(KPD_SDC_NETLISTS) {
  read_verilog $netlist
}
link_design $design
puts "check_sdc: linked $design, [llength [get_cells *]] instances, reading $sdc"

# Read the file, with every message kept
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set messages [string trim [sta::redirect_string_end]]
if {$code} {
  fail "read_sdc stopped: $message"
}
# Fail on an unmatched name or an error. Other warnings come from the
# project's constraints themselves (the top's false paths from the lanes'
# chain outputs name pins that the lane model does not start paths at), so
# they are listed and left to sign-off.
set notes 0
foreach line [split $messages \n] {
  if {[regexp {^Error} $line] || [regexp {^Warning.* not found} $line]} {
    fail $line
  } elseif {[regexp {^Warning} $line]} {
    incr notes
    if {$notes <= 3} {
      puts "check_sdc: note: $line"
    }
  }
}
if {$notes > 3} {
  puts "check_sdc: note: [expr {$notes - 3}] more warnings"
}

# Write it again and compare
set copy $::env(KPD_SDC_READBACK)
write_sdc -no_timestamp -digits 4 $copy
set texts {}
foreach file [list $sdc $copy] {
  set channel [open $file]
  lappend texts [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#}]
  close $channel
}
lassign $texts original again
if {$original ne $again} {
  set index 0
  while {[lindex $original $index] eq [lindex $again $index]} {
    incr index
  }
  fail "read back differs at constraint line [expr {$index + 1}]: '[lindex $original $index]'"
} else {
  puts "check_sdc: [llength $original] lines read back unchanged"
}

# Check the clocks
foreach {name period} $clocks {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    fail "no clock $name"
    continue
  }
  set found [get_property $clock period]
  if {abs($found - $period) > 0.01} {
    fail "clock $name has period $found, not $period"
  } else {
    puts [format "check_sdc: clock %s, period %.1f ps" $name $found]
  }
}
if {[llength [all_clocks]] != [llength $clocks] / 2} {
  fail "[llength [all_clocks]] clocks, not [expr {[llength $clocks] / 2}]"
}

# Check a minimum and a maximum delay on every port
set delays [dict create]
foreach line $original {
  if {[regexp {^set_(input|output)_delay .* -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $line -> kind side port]} {
    dict set delays $kind,$side,$port 1
  }
}
set clock_ports [dict keys $clocks]
set checked 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $untimed} {
    continue
  }
  set kind [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  foreach side {min max} {
    if {![dict exists $delays $kind,$side,$name]} {
      fail "no $side $kind delay on $name"
    }
  }
  incr checked
}
puts "check_sdc: $checked ports checked for minimum and maximum delays"

# Check the test controls
foreach name {scan_en scan_mode} {
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
  if {$value ne $case_value} {
    fail "$name is '$value' in $mode mode, not $case_value"
  } else {
    puts "check_sdc: $name held at $value"
  }
}

if {[llength $failures]} {
  puts "check_sdc: $design $mode FAIL, [llength $failures] faults"
  exit 1
}
puts "check_sdc: $design $mode PASS"
