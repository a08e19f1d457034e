source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

proc library_files {corner_tag} {
  global platform_dir threshold_tags
  set files {}
  foreach vt $threshold_tags {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${stamp}.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
  }
  return $files
}

proc read_libraries {corners} {
  global corner_tags macro_libs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [concat [library_files [dict get $corner_tags $corner]] $macro_libs]
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_technology {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc set_wire_values {} {
  global platform_dir m8_m9_rc
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $m8_m9_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
}

proc load_stage {odb corners} {
  global dont_use_cells
  read_technology
  read_libraries $corners
  read_db $odb
  read_sdc $::env(SDC)
  set_wire_values
  set_dont_use $dont_use_cells
}

# the delay cells pad hold paths alone, as buffers elsewhere they would slow setup paths
proc repair_hold {margin} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $hold_cells
}

# the repairs keep setup slack in reserve at the metadata macros, for logic that a revision
# adds to the walk loop; a pin's uncertainty takes the place of its clock's
proc reserve_loop_slack {} {
  global loop_reserve setup_uncertainty
  if {$loop_reserve > 0} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $loop_reserve}] \
      [get_pins {u_bank*.u_meta.u_macro/clk}]
  }
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}
