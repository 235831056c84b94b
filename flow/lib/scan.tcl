# Scan insertion

# Net driver of an input pin, as an instance terminal or a port
proc kpd_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Clock port that reaches a clock pin through clock gates, buffers and inverters
proc kpd_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [kpd_driver $iterm]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Registers in the fan-in of an input pin, through at most a few gates
proc kpd_source_registers {iterm depth} {
  set driver [kpd_driver $iterm]
  if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
    return {}
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL" && ![string match "ICG*" [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[kpd_source_registers $input [expr {$depth - 1}]]
    }
  }
  return $found
}

# First stage of a kpd_sync: its register stage1, fed within a few gates by a
# register of another clock
proc kpd_synchronizer_first_stage {inst root} {
  if {![regexp {/stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
    return 0
  }
  foreach source [kpd_source_registers [$inst findITerm D] 3] {
    if {[kpd_clock_root [$source findITerm CLK]] ne $root} {
      return 1
    }
  }
  return 0
}

# Replace plain flip-flops by scan flip-flops of the same drive and threshold
# The first stage of a synchronizer keeps its plain flip-flop, so that no
# chain passes through it.
proc kpd_scan_replace {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
      continue
    }
    set root [kpd_clock_root [$inst findITerm CLK]]
    if {[kpd_synchronizer_first_stage $inst $root]} {
      lappend kept [$inst getName]
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 910 "no scan flip-flop for $master_name"
    }

    # Rebuild the register on the scan master under the same name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr replaced
  }
  utl::info FLW 911 "replaced $replaced flip-flops by scan flip-flops"
  foreach name $kept {
    utl::info FLW 912 "kept synchronizer first stage $name out of scan"
  }
  return $replaced
}

# Scan flip-flops clocked from a port, not yet on a chain
proc kpd_scan_registers {clock_port} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    if {[kpd_clock_root [$inst findITerm CLK]] eq $clock_port} {
      lappend found $inst
    }
  }
  return $found
}

# Order registers along a serpentine: columns of equal count from west to
# east, and within each column bands from north to south, alternating direction
proc kpd_scan_order {registers columns band_height} {
  set placed {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend placed [list $inst [kpd_um $x] [kpd_um $y]]
  }
  set placed [lsort -real -index 1 $placed]
  set size [expr {int(ceil(double([llength $placed]) / $columns))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $placed [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
    set bands {}
    foreach member $members {
      dict lappend bands [expr {-int(floor([lindex $member 2] / $band_height))}] $member
    }
    set east 1
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -real -index 1 [dict get $bands $band]]
      if {!$east} {
        set row [lreverse $row]
      }
      foreach member $row {
        lappend ordered [lindex $member 0]
      }
      set east [expr {!$east}]
    }
  }
  return $ordered
}

# Net on an output terminal, made if the terminal has none
proc kpd_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set name "[$inst getName]_[[$iterm getMTerm] getName]_scan"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Move an input terminal off its old net, dropping a tie left without loads
proc kpd_reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    kpd_remove_tie_net $old
  }
  $iterm connect $net
}

# Stitch one chain from a scan-in port to a scan-out port
# Each element is a pair of terminals {scan input, scan output}: a scan
# flip-flop's SI and QN, or a scan port pair of a hardened block.
proc kpd_stitch_chain {in_port elements out_port} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $in_port]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_bterm connect $net
  }
  foreach element $elements {
    lassign $element input output
    kpd_reconnect $input $net
    set net [kpd_output_net $output]
  }

  # Hand the port from its tie cell to the chain
  set out_bterm [$block findBTerm $out_port]
  set old [$out_bterm getNet]
  if {$old ne "NULL"} {
    $out_bterm disconnect
    kpd_remove_tie_net $old
  }
  $out_bterm connect $net
  utl::info FLW 913 "chain $in_port to $out_port: [llength $elements] elements"
}

# Remove a net left with no loads, and its tie cell
proc kpd_remove_tie_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set ties {}
  set terms [$net getITerms]
  if {![llength $terms]} {
    odb::dbNet_destroy $net
    return
  }
  foreach iterm $terms {
    if {![string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Chain elements of scan flip-flops
proc kpd_register_elements {registers} {
  set elements {}
  foreach inst $registers {
    lappend elements [list [$inst findITerm SI] [$inst findITerm QN]]
  }
  return $elements
}
