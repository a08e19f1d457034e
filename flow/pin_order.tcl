# pins keep the edge and the order along it of the 900 MHz floorplan, whose pin plan is read
# here for that order alone; their positions are new, spread over the band on both layers
source $pin_order_file
if {$pin_plan_units != $dbu} {
  error "floorplan: the pin plan is in $pin_plan_units units a micron, the block in $dbu"
}

proc edge_of {name} {
  global west_pins east_pins south_pins
  foreach {edge patterns} [list west $west_pins east $east_pins south $south_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  error "floorplan: port $name belongs to no edge"
}

# each edge's ports in their reference order, and each layer's pin shape
set order {west {} east {} south {}}
set shapes {}
foreach {name layer_name x1 y1 x2 y2} $pin_plan {
  set edge [edge_of $name]
  set centre [expr {$edge eq "south" ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
  dict lappend order $edge [list $name $centre $x1 $x2]
  dict set shapes $layer_name [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact -index 0 [dict get $order [edge_of [$bterm getName]]] [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] is not in the pin plan"
  }
}

proc place_pin {name layer_name x1 y1 x2 y2} {
  global block db
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin [[$db getTech] findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}

# west and east: every second track of each side layer inside the band, merged by height;
# the pins take an even share of these slots in their reference order
set band_low [expr {round(($south_y + $macro_height + $macro_halo_y) * $dbu)}]
set band_high [expr {round(($north_y - $macro_halo_y) * $dbu)}]
set slots {}
foreach layer_name $side_layers {
  set half [expr {[lindex [dict get $shapes $layer_name] 1] / 2}]
  set tracks {}
  foreach y [lsort -integer -unique [[$block findTrackGrid [[$db getTech] findLayer $layer_name]] getGridY]] {
    if {$y - $half >= $band_low && $y + $half <= $band_high} {
      lappend tracks $y
    }
  }
  foreach y [lmap {y skipped} $tracks {set y}] {
    lappend slots [list $y $layer_name]
  }
}
set slots [lsort -integer -index 0 $slots]
set die_right [expr {round($die_ux * $dbu)}]
foreach edge {west east} {
  set ports [lsort -real -index 1 [dict get $order $edge]]
  set count [llength $ports]
  if {$count > [llength $slots]} {
    error "floorplan: $count $edge pins for [llength $slots] slots in the band"
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]] y layer_name
    lassign [dict get $shapes $layer_name] depth width
    set x1 [expr {$edge eq "west" ? 0 : $die_right - $depth}]
    place_pin [lindex $ports $i 0] $layer_name $x1 [expr {$y - $width / 2}] [expr {$x1 + $depth}] [expr {$y + $width / 2}]
  }
  puts [format "floorplan: %d %s pins on %d slots of %.2f um" $count $edge [llength $slots] \
    [expr {double($band_high - $band_low) / $dbu}]]
}

# south: the reference shapes, moved by whole tracks to the middle of the new edge
set ports [lsort -real -index 1 [dict get $order south]]
set south_layer [[$db getTech] findLayer [lindex $south_layers 0]]
set pitch [$south_layer getPitch]
set reference_middle [expr {([lindex $ports 0 2] + [lindex $ports end 3]) / 2.0}]
set shift [expr {round(($die_right / 2.0 - $reference_middle) / $pitch) * $pitch}]
foreach {name layer_name x1 y1 x2 y2} $pin_plan {
  if {[edge_of $name] eq "south"} {
    place_pin $name $layer_name [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
  }
}
