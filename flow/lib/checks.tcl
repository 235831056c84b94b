# Flow checks

# Read the project constraints and stop on any name that matches nothing
proc kpd_read_sdc_strict {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 920 "reading $sdc failed: $message"
  }
  set misses [regexp -all -inline -line {^.*(not found|no valid objects).*$} $text]
  if {[llength $misses]} {
    utl::error FLW 921 "$sdc names objects that do not exist: [join $misses {; }]"
  }
  utl::info FLW 922 "$sdc read, every name matched"
}

# Stop on an unconstrained endpoint or an unclocked register
proc kpd_check_constrained {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    puts $text
    utl::error FLW 923 "timing setup is incomplete"
  }
  utl::info FLW 924 "every endpoint is constrained and every register clocked"
}

# Stop on a supply pin left off its net or a grid that misses an instance
# Extra arguments go to check_power_grid (-floorplanning before placement).
proc kpd_check_supplies {args} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        utl::warn FLW 925 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 926 "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      utl::error FLW 927 "grid check of $net failed: $message"
    }
  }
  utl::info FLW 928 "every supply pin is connected and both grids reach their instances"
}

# Stop on a macro that is loose, off the grid, outside the core or overlapping another
proc kpd_check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 929 "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::warn FLW 930 "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 931 "macro $name lies outside the core"
      incr faults
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[lindex $corners 0] < $x1 && $x0 < [lindex $corners 2]
          && [lindex $corners 1] < $y1 && $y0 < [lindex $corners 3]} {
        utl::warn FLW 932 "macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $corners
  }
  if {$faults} {
    utl::error FLW 933 "$faults macro placement faults"
  }
  utl::info FLW 934 "[expr {[llength $boxes] / 2}] macros fixed, on grid, inside the core and apart"
}
