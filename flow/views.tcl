source [file join [file dirname [info script]] load.tcl]

# one corner a session, or the fast model takes the slow corner's clock to output
set corner $::env(CORNER)
set view_dir $flow_dir/views
set ::clock_tree_built 1
read_technology
read_libraries [list $corner]
read_db $flow_dir/6_final.odb
read_sdc $::env(VIEW_SDC)
set_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/wpq_$corner.spef
read_spef $view_dir/wpq_$corner.spef

write_timing_model -library_name wpq_$corner $view_dir/wpq_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/wpq.lef

  # the abstract closes all of M7, so its obstruction is drawn anew with the reserved
  # tracks left open for the bus that runs over the block
  set block [ord::get_db_block]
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
        continue
      }
    } elseif {$skipping && [regexp {^\s*RECT} $line]} {
      continue
    }
    lappend result $line
  }
  set stream [open $view_dir/wpq.lef w]
  puts -nonewline $stream [join $result \n]
  close $stream

  write_verilog -remove_cells [concat $fill_cells $tap_cell] $view_dir/wpq.v
  write_sdc -map_hpins $view_dir/wpq.sdc
}
