source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_technology
read_libraries {slow fast}
read_def $flow_dir/metal_splice.def
read_sdc $::env(SDC)
set_wire_values
set_propagated_clock [all_clocks]

write_db $flow_dir/6_final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# the changed paths on extracted wires, one scene per corner
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set stream [open $flow_dir/metal_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream

set pins {}
foreach name $changed {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {[llength $net] == 0} {
    error "metal_eco_finish: no net $name"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
}

foreach corner {slow fast} {
  set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
  set stream [open $report_dir/metal_paths_$corner.rpt w]
  foreach pin $pins {
    puts $stream "through [get_full_name $pin]"
    close $stream
    report_checks -through $pin -path_delay $path_delay -corner $corner -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $report_dir/metal_paths_$corner.rpt
    set stream [open $report_dir/metal_paths_$corner.rpt a]
  }
  close $stream
}

# slew, load and fanout of each changed net at the slow corner, against the cells' limits
set stream [open $report_dir/metal_nets.rpt w]
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  puts $stream "[get_full_name $net] from [get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
  close $stream
  report_net -corner slow -digits 3 [get_full_name $net] >> $report_dir/metal_nets.rpt
  report_checks -through $pin -path_delay max -corner slow -format full -fields {slew cap fanout} \
    -digits 3 -group_path_count 1 > /dev/null
  set stream [open $report_dir/metal_nets.rpt a]
}
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -verbose > $report_dir/metal_limits_all.rpt

report_tns > $report_dir/6_final_summary.rpt
report_wns >> $report_dir/6_final_summary.rpt
report_worst_slack -min >> $report_dir/6_final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/6_final_summary.rpt
