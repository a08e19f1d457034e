source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage $::env(BASE_ODB) {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the base as it was, for the count of moved cells
set base_cells {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

# loop before the edit
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set meta_clocks [get_pins u_bank*.u_meta.u_macro/clk]
set meta_inputs [get_pins -quiet {u_bank*.u_meta.u_macro/addr_in* u_bank*.u_meta.u_macro/ce_in u_bank*.u_meta.u_macro/we_in}]
report_checks -from $meta_clocks -to $meta_inputs -path_delay max -scenes slow -group_path_count 4 \
  -format full_clock_expanded -fields {fanout} -digits 3 > $report_dir/eco_loop_before.rpt
report_checks -from [get_cells u_walk.probe_ptr*] -to $meta_inputs -path_delay max -scenes slow -group_path_count 4 \
  -format full_clock_expanded -fields {fanout} -digits 3 > $report_dir/eco_probe_before.rpt

remove_fillers
global_route -start_incremental

source $::env(ECO_PATCH)

set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# names from the netlist escape their brackets in the database
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# dont_touch guards the port buffers and spares against the repairs, not against this edit
proc wire {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  if {$name ne ""} {
    set net [find_net $name]
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch $held
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# where each new cell belongs: beside the drivers of its inputs and the loads of its output,
# found again as the new cells around it get places
set planned {}
foreach item $eco_cells {
  lassign $item name master pins
  dict set planned $name [list $master $pins {}]
}
foreach item $eco_inserts {
  lassign $item name master pins loads
  dict set planned $name [list $master $pins $loads]
}
foreach item $eco_flops {
  lassign $item name master data output neighbours
  dict set planned $name [list $master [list D $data QN $output] {}]
}
set driver_of {}
set loads_of {}
dict for {name plan} $planned {
  lassign $plan master pins
  set library_cell [$db findMaster $master]
  foreach {pin net} $pins {
    if {$net eq ""} {
      continue
    }
    if {[[$library_cell findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set driver_of $net $name
    } else {
      dict lappend loads_of $net $name
    }
  }
}

proc net_points {name skip} {
  global block driver_of loads_of target
  set points {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[string match FILLER* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend points [centre [$iterm getInst]]
    }
  }
  set others {}
  foreach table [list $driver_of $loads_of] {
    if {[dict exists $table $name]} {
      lappend others {*}[dict get $table $name]
    }
  }
  foreach other $others {
    if {$other ne $skip && [dict exists $target $other]} {
      lappend points [dict get $target $other]
    }
  }
  return $points
}

set target {}
for {set round 0} {$round < 4} {incr round} {
  dict for {name plan} $planned {
    lassign $plan master pins loads
    set points {}
    foreach {pin net} $pins {
      if {$net ne "" && $pin ne "CLK"} {
        lappend points {*}[net_points $net $name]
      }
    }
    foreach {load pin} $loads {
      lappend points [centre [$block findInst [db_name $load]]]
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set target $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
dict for {name plan} $planned {
  if {![dict exists $target $name]} {
    error "eco: no place found for $name"
  }
}

# spare gates of the same function, where one stands close enough; a spare farther off than
# about two rows of a unit's spare block costs more wire than a new cell at the right place
set spare_reach [expr {round(12.0 * $dbu)}]
proc function_of {master} {
  regexp {^(.*?)x[p0-9]} $master -> function
  return $function
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend spares $inst
  }
}
set spare_used {}
set cell_of {}
dict for {name plan} $planned {
  lassign $plan master pins
  if {[string match SDF* $master] || [string match DFF* $master]} {
    continue
  }
  lassign [dict get $target $name] x y
  set best ""
  set best_distance $spare_reach
  foreach spare $spares {
    if {[dict exists $spare_used [$spare getName]] || [function_of [[$spare getMaster] getName]] ne [function_of $master]} {
      continue
    }
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    dict set spare_used [$best getName] $name
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        wire $best [[$iterm getMTerm] getName] ""
      }
    }
    dict set cell_of $name $best
  }
}

# new cells
set added {}
dict for {name plan} $planned {
  lassign $plan master pins loads
  if {[dict exists $cell_of $name]} {
    continue
  }
  if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> base suffix]} {
    set master [dict get $scan_flop_map $base]$suffix
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  lassign [dict get $target $name] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set cell_of $name $inst
  lappend added $inst
}
dict for {name plan} $planned {
  lassign $plan master pins loads
  set inst [dict get $cell_of $name]
  foreach {pin net} $pins {
    if {$net ne ""} {
      wire $inst $pin $net
    }
  }
  foreach {load pin} $loads {
    wire [$block findInst [db_name $load]] $pin [dict get $pins Y]
  }
}

# rewired pins
foreach item $eco_endpoints {
  lassign $item inst pin net
  wire [$block findInst [db_name $inst]] $pin $net
}

# new registers join the clock leaf and the scan enable of the nearest register of their clock
foreach item $eco_flops {
  lassign $item name master data output neighbours
  set inst [dict get $cell_of $name]
  lassign [dict get $target $name] x y
  set nearest ""
  foreach other $neighbours {
    set other_inst [$block findInst [db_name $other]]
    lassign [centre $other_inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other_inst
      set nearest_distance $distance
    }
  }
  wire $inst CLK [[[$nearest findITerm CLK] getNet] getName]
  wire $inst SE [[[$nearest findITerm SE] getNet] getName]
}

# scan chains as they stand, traced from each scan input through buffers and inverters
proc scan_next {net} {
  global block
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list latch $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: a scan chain forks or stops at [$net getName]"
  }
  return [lindex $found 0]
}

proc trace_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    lassign [scan_next $net] kind item
    switch $kind {
      port {
        if {$item ne "scan_out\[$index\]"} {
          error "eco: scan chain $index ends at $item"
        }
        return $flops
      }
      flop {
        lappend flops $item
        set net [[$item findITerm QN] getNet]
      }
      latch {
        set net [[$item findITerm Q] getNet]
      }
    }
  }
}

set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend chains [trace_chain $index]
}

# each new register goes into a shortest chain, in front of the chain's register nearest to it
# on the same clock leaf, or failing that the nearest register of the core clock
foreach item $eco_flops {
  set name [lindex $item 0]
  set inst [dict get $cell_of $name]
  set shortest [tcl::mathfunc::min {*}[lmap flops $chains {llength $flops}]]
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [dict get $target $name] x y
  set best ""
  for {set index 0} {$index < $scan_chains} {incr index} {
    set flops [lindex $chains $index]
    if {[llength $flops] != $shortest} {
      continue
    }
    foreach flop $flops {
      set si_net [[$flop findITerm SI] getNet]
      set source_master ""
      foreach iterm [$si_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source_master [[[$iterm getInst] getMaster] getName]
        }
      }
      if {[string match DLL* $source_master]} {
        continue
      }
      lassign [centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {[[$flop findITerm CLK] getNet] ne $clock_net} {
        set distance [expr {$distance + 1000 * $dbu}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_chain $index
        set best_distance $distance
      }
    }
  }
  set si_net [[$best findITerm SI] getNet]
  wire $inst SI [$si_net getName]
  wire $best SI [[[$inst findITerm QN] getNet] getName]
  set flops [lindex $chains $best_chain]
  set position [lsearch -exact $flops $best]
  lset chains $best_chain [linsert $flops $position $inst]
  puts "eco: $name joins scan chain $best_chain in front of [$best getName]"
}
puts "eco: scan chains of [lmap flops $chains {llength $flops}] flops"

# gates left without loads go, back to the cells that fed only them
proc sweep {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "SIGNAL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || [string match spare_* [$driver getName]] || \
        [[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "eco: [$driver getName] ([[$driver getMaster] getName]) has no loads left and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
      touch $input
      sweep $input
    }
    return
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep $net
  }
}

# the new cells take the drive their loads ask for: every other cell, and every net that no
# new cell drives, is held, so the repairs can only resize the new cells and buffer their
# outputs; paths through them are repaired up to the margin that leaves the walk loop the
# slack the base kept beyond the revision's stop term
set is_added {}
foreach inst $added {
  dict set is_added $inst 1
}

# a change whose new cells load nets far from their drivers (ECO_REPAIR_LOADS) lets the repair
# buffer those nets too, since a held driver of a lengthened net breaks the slew limit
set repair_loaded [expr {[info exists ::env(ECO_REPAIR_LOADS)] && $::env(ECO_REPAIR_LOADS)}]
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend released $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driven_by_new 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $is_added [$iterm getInst]]} {
      set driven_by_new 1
    }
    if {$repair_loaded && [$iterm isInputSignal] && [dict exists $is_added [$iterm getInst]]} {
      set driven_by_new 1
    }
  }
  if {!$driven_by_new} {
    $net setDoNotTouch 1
    lappend released $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
foreach object $released {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && ![dict exists $is_added $inst] && \
      ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend added $inst
    dict set is_added $inst 1
  }
}

# hold on the paths into and out of the new registers is held to the margin of the base's
# repair: a register input that misses it, on a new register or on one that a new cell
# drives, such as the next flop of a chain, gets delay cells of its own in front
if {[info exists eco_hold_margin]} {
  set hold_pins {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend hold_pins [list $inst [[$iterm getMTerm] getName]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] ne "CLK"} {
            lappend hold_pins [list [$load getInst] [[$load getMTerm] getName]]
          }
        }
      }
    }
  }
  unset_dont_use $hold_cells
  set hold_inserted 0
  set unconstrained 0
  foreach pair [lsort -unique $hold_pins] {
    lassign $pair inst pin
    set pin_name [string map {[ \\[ ] \\]} [$inst getName]/$pin]
    if {[llength [get_pins -quiet $pin_name]] != 1} {
      error "eco: no single pin [$inst getName]/$pin for the hold check"
    }
    if {[get_property [get_pins $pin_name] slack_min] eq ""} {
      incr unconstrained
    }
    foreach cell $hold_cells {
      set slack [get_property [get_pins $pin_name] slack_min]
      if {$slack eq "" || $slack >= $eco_hold_margin} {
        break
      }
      set location [list [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -location $location \
        -buffer_name eco_hold -net_name eco_hold_net]
      lappend added [$block findInst [get_full_name $pad]]
      incr hold_inserted
      estimate_parasitics -placement
    }
  }
  set_dont_use $hold_cells
  puts "eco: $hold_inserted delay cells ahead of [llength [lsort -unique $hold_pins]] register inputs on paths of new cells ($unconstrained without a hold check), for a hold margin of $eco_hold_margin ps"
}

# only the new cells move
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# touched nets lose their wires and get routes of their own
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$net ne "NULL"} {
    incr rerouted
  }
}
global_route -end_incremental

# the count, from the database
set moved 0
set resized 0
set removed 0
foreach {name before} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $before location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set new_count 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    incr new_count
  }
}
set spare_count [dict size $spare_used]
set report [open $report_dir/eco_count.rpt w]
foreach stream [list stdout $report] {
  puts $stream "eco: cells added $new_count, moved $moved, resized $resized, removed $removed, spares used $spare_count, nets rerouted $rerouted"
  dict for {spare name} $spare_used {
    puts $stream "eco: spare $spare stands for $name"
  }
}
close $report
set stream [open $report_dir/eco_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    puts $stream [$inst getName]
  }
}
close $stream
set eco_cell_limit 300
if {$new_count + $moved > $eco_cell_limit} {
  error "eco: $new_count cells added and $moved moved, over the limit of $eco_cell_limit"
}

write_db $flow_dir/eco_place.odb
