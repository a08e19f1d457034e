# global route of a placed layout with the flow's layers and adjustment, and the use of the
# horizontal layers across each column of the core, in the band and over the two tiers
source [file join [file dirname [info script]] .. flow load.tcl]

set usage_dir $::env(USAGE_DIR)
file mkdir $usage_dir
load_stage $::env(PLACED_ODB) slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $usage_dir/congestion.rpt -allow_congestion
write_guides $usage_dir/route.guide

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set horizontal {M2 M4 M6}

# the band and the tiers, from the 256x128 macros
set north_bottom [$core yMax]
set south_top [$core yMin]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {[$box yMax] == [$core yMax] || abs([$box yMax] - [$core yMax]) < $dbu} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
    }
  }
}
proc region_of {y} {
  global north_bottom south_top
  if {$y >= $north_bottom} {
    return north
  } elseif {$y <= $south_top} {
    return south
  }
  return band
}

# guides: a net crosses a column on a layer where one of its boxes spans it
set guides {}
set stream [open $usage_dir/route.guide]
set net ""
while {[gets $stream line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 5} {
    lassign $fields x1 y1 x2 y2 layer_name
    if {$layer_name in $horizontal} {
      lappend guides [list $x1 $x2 [expr {($y1 + $y2) / 2}] $layer_name $net]
    }
  } elseif {[llength $fields] == 1 && $fields ni {( )}} {
    set net [lindex $fields 0]
  }
}
close $stream
if {[llength $guides] == 0} {
  error "route_usage: no guides on $horizontal in $usage_dir/route.guide"
}

# columns on gcell edges, where a box that spans the column runs across it
set edges [lsort -integer -unique [lmap guide $guides {lindex $guide 0}]]
set step [expr {round(5.0 * $dbu)}]
set columns {}
set last -1
foreach x $edges {
  if {$x > [$core xMin] && $x < [$core xMax] && ($last < 0 || $x - $last >= $step)} {
    lappend columns $x
    set last $x
  }
}

# free tracks: on M2 to M4 none over a macro, on every layer none under a supply strap
proc free_tracks {layer_name x y_low y_high} {
  global block tech macros
  set layer [$tech findLayer $layer_name]
  set blocked {}
  if {[$layer getRoutingLevel] <= 4} {
    foreach macro $macros {
      lassign $macro mx1 my1 mx2 my2
      if {$x > $mx1 && $x < $mx2} {
        lappend blocked [list $my1 $my2]
      }
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] < $x && [$box xMax] > $x} {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set count 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y < $y_low || $y > $y_high} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}

set regions [list south [list [$core yMin] $south_top] band [list $south_top $north_bottom] north [list $north_bottom [$core yMax]]]
set table [open $usage_dir/columns.csv w]
puts $table "x_um,region,layer,nets,tracks"
foreach x $columns {
  set counts {}
  foreach guide $guides {
    lassign $guide x1 x2 y layer_name net
    if {$x1 < $x && $x2 > $x} {
      dict set counts [region_of $y] $layer_name $net 1
    }
  }
  foreach {region span} $regions {
    foreach layer_name $horizontal {
      set nets [expr {[dict exists $counts $region $layer_name] ? [dict size [dict get $counts $region $layer_name]] : 0}]
      puts $table [format "%.2f,%s,%s,%d,%d" [expr {double($x) / $dbu}] $region $layer_name $nets \
        [free_tracks $layer_name $x {*}$span]]
    }
  }
}
close $table

puts "route_usage: [llength $columns] columns in $usage_dir/columns.csv"
