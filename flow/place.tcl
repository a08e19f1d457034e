source [file join [file dirname [info script]] load.tcl]

load_stage $flow_dir/2_pdn.odb slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the scan order
global_placement -density $scan_place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# every switching port gets a buffer of its own at the pin, which later repairs keep
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] eq $port_buffer} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]

# port buffers of the core clock's links held beside their pins, so that the placer puts the
# logic behind them and the long wire to the logic is driven by the buffer rather than from outside
set held_buffers {}
foreach name $port_buffers {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
      set bterm [lindex [$net getBTerms] 0]
      foreach pattern $port_buffers_at_pins {
        if {[string match $pattern [$bterm getName]]} {
          lappend held_buffers [list $inst $bterm]
          break
        }
      }
    }
  }
}
if {[llength $held_buffers] > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach pair $held_buffers {
    lassign $pair inst bterm
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach pair $held_buffers {
    [lindex $pair 0] setPlacementStatus FIRM
  }
}

# rows beside the rsp_poison pin stay half empty for the poison revision; the blockage
# steers the placer alone, since the checks refuse taps under it
set poison_pin [lindex [[[ord::get_db_block] findBTerm rsp_poison] getBPins] 0]
set pin_y [expr {double([[$poison_pin getBBox] yCenter]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set core [[ord::get_db_block] getCoreArea]
set core_lx [expr {double([$core xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
lassign $poison_room room_width room_height room_density
set room [create_blockage -region [list $core_lx [expr {$pin_y - $room_height / 2}] \
  [expr {$core_lx + $room_width}] [expr {$pin_y + $room_height / 2}]] -max_density $room_density]

global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $room
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/3_place_setup.rpt
report_tns > $report_dir/3_place_summary.rpt
report_wns >> $report_dir/3_place_summary.rpt
report_design_area >> $report_dir/3_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/3_place_summary.rpt

save_stage 3_place
write_verilog $flow_dir/3_place.v
