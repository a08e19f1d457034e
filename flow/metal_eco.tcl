source [file join [file dirname [info script]] load.tcl]

# the edit runs on the routed DEF, so that every wire it does not touch can be held as it is
read_technology
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stop {message} {
  puts "metal_eco: stopped: $message"
  exit 1
}

source $::env(METAL_EDIT)

# a planner's patch: every cell it asks for must be an unused spare of the same master
proc spare_free {inst} {
  set group [lindex [split [$inst getName] _] 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc free_spares {} {
  global block
  set free {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && [spare_free $inst]} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
  return $free
}

if {![info exists metal_edits]} {
  set registers {}
  if {[info exists eco_flops]} {
    foreach flop $eco_flops {
      lappend registers "[lindex $flop 0] ([lindex $flop 1])"
    }
  }
  set missing {}
  set free [free_spares]
  foreach list {eco_cells eco_inserts} {
    if {![info exists $list]} {
      continue
    }
    foreach cell [set $list] {
      lassign $cell name master
      if {[dict exists $free $master] && [llength [dict get $free $master]] > 0} {
        dict set free $master [lrange [dict get $free $master] 1 end]
      } else {
        lappend missing "$name ($master)"
      }
    }
  }
  if {[llength $registers] > 0 || [llength $missing] > 0} {
    stop "the patch needs [llength $registers] new registers, which no spare is, and [llength $missing] gates that\
      no unused spare provides; a metal-only change adds no cell: [join [concat $registers $missing] {, }]"
  }
  stop "the patch names no metal_edits; a planner's patch is mapped onto spares as metal_edits"
}

# every cell as it stands, to show that none is added, removed, moved or resized
proc cell_image {} {
  global block
  set image {}
  foreach inst [$block getInsts] {
    dict set image [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $image
}
set cells_before [cell_image]

set changed {}
proc touch {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "no net $name"
  }
  return $net
}

proc find_input {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    stop "no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    stop "$inst_name has no input $pin"
  }
  return $iterm
}

proc move_input {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the unused spare of a group nearest to the cells that drive its inputs
proc take_spare {group master inputs} {
  global block
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin name} $inputs {
    foreach iterm [[find_net $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    stop "no driver for the inputs of a $master spare"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set best NULL
  foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]] && [[$inst getMaster] getName] eq $master && [spare_free $inst]} {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    stop "no unused $master spare in group $group"
  }
  return $best
}

# the edits
set report [open $report_dir/metal_edit.txt w]
set spares_used {}
foreach edit $metal_edits {
  switch [lindex $edit 0] {
    spare {
      lassign $edit kind group master inputs output
      set spare [take_spare $group $master $inputs]
      foreach {pin name} $inputs {
        move_input [find_input [$spare getName] $pin] [find_net $name]
      }
      if {[$block findNet $output] ne "NULL"} {
        stop "net $output exists already"
      }
      set net [odb::dbNet_create $block $output]
      set out_pin NULL
      foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
          set out_pin $iterm
        }
      }
      $out_pin connect $net
      touch $net
      lappend spares_used [$spare getName]
      lassign [$spare getLocation] x y
      puts $report [format "spare %s %s at (%.3f, %.3f): %s -> %s" [$spare getName] $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inputs $output]
    }
    rewire {
      lassign $edit kind inst_name pin name
      set iterm [find_input $inst_name $pin]
      set old [[$iterm getNet] getName]
      move_input $iterm [find_net $name]
      puts $report "rewire $inst_name/$pin: $old -> $name"
    }
    loads {
      lassign $edit kind from to
      set moved 0
      foreach iterm [[find_net $from] getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $spares_used [[$iterm getInst] getName]] < 0} {
          move_input $iterm [find_net $to]
          incr moved
        }
      }
      if {$moved == 0} {
        stop "no load of $from to move"
      }
      puts $report "loads of $from: $moved moved to $to"
    }
    default {
      stop "unknown edit [lindex $edit 0]"
    }
  }
}

# no cell is added, removed, moved or resized
set cells_after [cell_image]
if {[dict size $cells_after] != [dict size $cells_before]} {
  stop "the cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name image} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $image} {
    stop "cell $name changed"
  }
}
puts $report "cells: [dict size $cells_after], none added, removed, moved or resized"
puts $report "spares used: [llength $spares_used] ([join $spares_used {, }])"
puts $report "nets changed: [dict size $changed] ([join [lsort [dict keys $changed]] {, }])"
close $report

# every other net becomes special, with its shapes as special wires, so that the router
# takes it as fixed; the router moves the wires of regular nets near the changed ones
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_eco: $held nets held, [dict size $changed] nets to route"

# the changed nets stay below the straps and the kept M7 tracks
set_routing_layers -signal M2-M5
global_route -congestion_report_file $report_dir/metal_congestion.rpt
detailed_route -output_drc $report_dir/metal_route_drc.rpt -droute_end_iter $route_iterations

set violations 0
if {[file exists $report_dir/metal_route_drc.rpt]} {
  set stream [open $report_dir/metal_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
if {$violations > 0} {
  stop "$violations routing violations in $report_dir/metal_route_drc.rpt"
}

set stream [open $flow_dir/metal_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] "\n"]
close $stream
write_def $flow_dir/metal_route.def
puts "metal_eco: routed [dict size $changed] nets"
