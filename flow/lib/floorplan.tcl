# Floorplan helpers

# Macros whose master and instance name match the patterns
proc kpd_find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[string match $master_pattern [$master getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Exactly one macro for a role
proc kpd_find_macro {master_pattern name_pattern} {
  set found [kpd_find_macros $master_pattern $name_pattern]
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one macro $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Macros of a numbered role, in order of their number
# The number follows the stem (u_lb2) or is the generate index ahead of it (g_buffer[2].u_lb).
proc kpd_find_numbered_macros {master_pattern stem count} {
  set numbered {}
  foreach inst [kpd_find_macros $master_pattern "*${stem}*"] {
    set name [$inst getName]
    set suffix "${stem}(\[0-9\]+)"
    set index {\\?\[([0-9]+)\\?\][^[]*}
    if {![regexp $suffix $name -> number] && ![regexp "$index$stem" $name -> number]} {
      utl::error FLW 902 "no number in the name of macro $name"
    }
    dict set numbered $number $inst
  }
  set ordered {}
  for {set number 0} {$number < $count} {incr number} {
    if {![dict exists $numbered $number]} {
      utl::error FLW 903 "macro ${stem}$number not found"
    }
    lappend ordered [dict get $numbered $number]
  }
  if {[dict size $numbered] != $count} {
    utl::error FLW 904 "expected $count macros named ${stem}, found [dict size $numbered]"
  }
  return $ordered
}

# Micrometres to database units
proc kpd_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Database units to micrometres
proc kpd_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round down to a multiple of a grid
proc kpd_snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place a macro with its lower left corner at x y and fix it
proc kpd_place_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::info FLW 905 [format "placed %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Port names that match any of the patterns
proc kpd_port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 906 "no port matches $patterns"
  }
  return $names
}
