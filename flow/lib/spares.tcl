# Spare cells

# A cluster of gates for a later ECO, all inputs on one tie-low cell.
# Outputs stay open. The gates are dont_touch, so repair leaves them alone.
set kpd_spare_masters {
  NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 AND2x2 OR2x2
  XOR2x1 AOI22x1 OAI22x1 AO22x1 NAND3x1
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Size the set to one percent of the cells placed so far
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set per_cluster [expr {[llength $kpd_spare_masters] + 1}]
set clusters [expr {int(ceil(0.01 * $cells / $per_cluster))}]

# Spread the clusters on a grid over the core
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set columns [expr {max(1, int(round(sqrt($clusters * $width / $height))))}]
set rows [expr {int(ceil(double($clusters) / $columns))}]

# Keep cluster centres out of the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc kpd_spare_site {x y macros} {
  foreach box $macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set left [expr {[$box xMin] - 2000}]
      set right [expr {[$box xMax] + 2000}]
      set x [expr {($x - $left) < ($right - $x) ? $left : $right}]
    }
  }
  return $x
}

set created 0
set spares {}
set ties {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns && $created < $clusters} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
    set x [kpd_spare_site $x $y $macros]
    set x [expr {max([$core xMin], min([$core xMax] - 5000, $x))}]

    # Place a tie cell and the gates in a short run along the row
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set tie [odb::dbInst_create $block $tie_master "spare_${created}_tie"]
    set net [odb::dbNet_create $block "spare_${created}_low"]
    odb::dbITerm_connect [$tie findITerm L] $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set offset 0
    set index 0
    foreach name $kpd_spare_masters {
      set master [$db findMaster ${name}_ASAP7_75t_R]
      set gate [odb::dbInst_create $block $master "spare_${created}_${index}"]
      foreach term [$gate getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          odb::dbITerm_connect $term $net
        }
      }
      incr offset [expr {[$master getWidth] + 54}]
      $gate setLocation [expr {$x + $offset}] $y
      $gate setPlacementStatus PLACED
      lappend spares $gate
      incr index
    }
    lappend spares $tie
    lappend ties $net
    incr created
  }
}

# Tie the new cells to the supplies, then keep repair off them
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $ties {
  $net setDoNotTouch 1
}

utl::info FLW 970 "placed $created spare clusters of $per_cluster cells, [expr {$created * $per_cluster}] cells for $cells placed"
