# Overlap legalization on a routed top

# Move only new cells and the cells that overlap a neighbour
# A size-up in the threshold swaps keeps the cell's origin, so a wider
# master can cover its neighbours (top-18: input167 grew to BUFx12f over
# output335 and a hold buffer). The other cells stay locked, and the moved
# cells' nets are routed again by the incremental route around the call.
proc kpd_legalize_overlaps {{patterns {}}} {
  set block [ord::get_db_block]
  remove_fillers
  set loose [dict create]
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        dict set loose $inst 1
      }
    }
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "FIRM" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $rows {
    set reach -1
    set last ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell low high inst
      if {$low < $reach} {
        dict set loose $inst 1
        dict set loose $last 1
      }
      if {$high > $reach} {
        set reach $high
        set last $inst
      }
    }
  }
  set names [lmap inst [dict keys $loose] {$inst getName}]
  puts "legalize: [llength $names] cells to place, new or over a neighbour: [lrange $names 0 9]"
  if {[llength $names]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $loose $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  return [llength $names]
}
