source [file join [file dirname [info script]] load.tcl]

# one corner and one mode a session, or the models mix their delays (the fast model
# takes the slow corner's clock to output)
set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
switch $mode {
  func {
    set view wpq_$corner
    set mode_name functional
  }
  shift {
    set view wpq_shift_$corner
    set mode_name shift
  }
  default {
    error "views: no mode $mode, only func and shift"
  }
}
set view_dir $flow_dir/views
set ::clock_tree_built 1
read_technology
read_libraries [list $corner]
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
if {[$block getName] ne "wpq"} {
  error "views: $flow_dir/6_final.odb holds [$block getName], not wpq"
}
read_sdc $::env(VIEW_SDC)
set_wire_values

# parasitics
# the kit has one set of extraction rules, so both corners get the same wires
# the functional session of a corner extracts them, and its shift session reads them back
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/wpq_$corner.spef
}
read_spef $view_dir/wpq_$corner.spef

# timing model
write_timing_model -library_name $view -cell_name wpq $view_dir/$view.lib

# constraints for the model
# the port delays count from a register's clock pin inside the block, which the model hides,
# so each is moved onto the clock port by that pin's arrival at this corner, at the end of
# its early-to-late window that is worse for the check
set full_sdc $view_dir/$view.full.sdc
write_sdc -map_hpins -digits 3 $full_sdc
set stream [open $full_sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
file delete $full_sdc

set arrivals {}
set kept {}
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
    continue
  }

  # path groups sort reports alone and name pins inside the block
  if {[string match "group_path *" $line]} {
    continue
  }

  # the model's checks carry the derates, the macros' among them, but its clock to output
  # arcs carry none, so the global derates stay and those on the macros go
  if {[string match "set_timing_derate *" $line] && [string match "*get_lib_cells*" $line]} {
    continue
  }

  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> command delay middle pin_name ports]} {
    if {![dict exists $arrivals $pin_name]} {
      set pin [get_pins $pin_name]
      dict set arrivals $pin_name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    lassign [dict get $arrivals $pin_name] early late
    set at_hold [regexp {(^| )-min( |$)} $middle]
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + ($at_hold ? $early : $late)}]
    } else {
      set delay [expr {$delay - ($at_hold ? $late : $early)}]
    }
    set line [format "%s %.3f %s %s" $command $delay $middle $ports]
  }

  if {[regexp {get_pins|get_cells|get_nets|get_lib_cells|\msource\M|-reference_pin} $line]} {
    error "views: a constraint names the inside of the block: $line"
  }
  lappend kept $line
}
set stream [open $view_dir/$view.sdc w]
puts $stream "# $mode_name mode at the $corner corner, with delays from the clock edge at the block's clock ports"
foreach pin_name [lsort [dict keys $arrivals]] {
  lassign [dict get $arrivals $pin_name] early late
  puts $stream [format "# clock arrival at %s: early %.3f, late %.3f" $pin_name $early $late]
}
puts $stream [join $kept \n]
close $stream

# abstract and netlist, once
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef $view_dir/wpq.lef

  # the abstract closes all of M7, so its obstruction is drawn anew with the reserved
  # tracks left open for the bus that runs over the block
  set dbu [$block getDbUnitsPerMicron]
  set reserved [[ord::get_db_tech] findLayer $reserved_layer]
  set keep [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
  set open {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved} {
      lappend open [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {![llength $open]} {
    error "views: the database reserves no $reserved_layer track"
  }
  set die [$block getDieArea]
  set edges [concat [expr {[$die xMin] - $keep}] [lsort -integer $open] [expr {[$die xMax] + $keep}]]
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set x1 [expr {max([$die xMin], $left + $keep)}]
    set x2 [expr {min([$die xMax], $right - $keep)}]
    if {$x2 > $x1} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x1) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double($x2) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
  }
  set stream [open $view_dir/wpq.lef]
  set lines [split [read $stream] \n]
  close $stream
  set result {}
  set in_obs 0
  set skipping 0
  set redrawn 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skipping 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skipping [expr {$layer eq $reserved_layer}]
      if {$skipping} {
        lappend result $line {*}$rects
        incr redrawn
        continue
      }
    } elseif {$skipping && [regexp {^\s*RECT} $line]} {
      continue
    }
    lappend result $line
  }
  if {$redrawn != 1} {
    error "views: the abstract has $redrawn $reserved_layer obstructions, not one"
  }
  set stream [open $view_dir/wpq.lef w]
  puts -nonewline $stream [join $result \n]
  close $stream

  # netlist
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $view_dir/wpq.v
}
