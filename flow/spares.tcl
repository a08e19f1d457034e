set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the middle of a unit's placed cells
proc unit_centre {units} {
  global block
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $units {
      if {[string match "$unit\[./\]*" $name] && [$inst isPlaced]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no placed cell in $units"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# gates with their inputs tied low, in a block of rows at each unit's centre
set spares {}
dict for {group units} $spare_groups {
  lassign [unit_centre $units] centre_x centre_y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
  $tie setLocation $centre_x $centre_y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  lappend spares [$tie getName]
  set index 0
  foreach {cell count} $spare_cells {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${group}_$index]
      $inst setLocation [expr {$centre_x + ($index % 8 - 4) * 8 * $site_width}] \
        [expr {$centre_y + ($index / 8 - 2) * $row_height}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend spares [$inst getName]
      incr index
    }
  }
}
set_dont_touch [get_cells $spares]
set_dont_touch [get_nets spare_*_low]
puts "spares: [llength $spares] cells in [dict size $spare_groups] groups"
