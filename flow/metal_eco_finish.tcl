source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] cap_limit.tcl]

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

# slew, load and fanout of each changed net at the slow corner, against the driver's limits
set stream [open $report_dir/metal_nets.rpt w]
puts $stream [format "%-16s %-36s %8s %8s %8s %8s %6s" net driver cap_ff limit_ff slew_ps limit_ps loads]
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  report_net -corner slow -digits 3 [get_full_name $net] > $flow_dir/net.rpt
  set file [open $flow_dir/net.rpt]
  regexp {Total capacitance: [0-9.]+-([0-9.]+)} [read $file] match cap
  close $file
  set slew 0.0
  foreach net_pin [get_pins -of_objects $net] {
    set slew [expr {max($slew, [get_property $net_pin slew_max])}]
  }
  puts $stream [format "%-16s %-36s %8.2f %8s %8.1f %8.1f %6d" [get_full_name $net] \
    "[get_full_name $pin] $master" $cap [cap_limit $master [get_property $pin lib_pin_name]] $slew \
    [sta::max_slew_check_limit] [llength [get_pins -of_objects $net -filter "direction == input"]]]
}
close $stream

report_tns > $report_dir/6_final_summary.rpt
report_wns >> $report_dir/6_final_summary.rpt
report_worst_slack -min >> $report_dir/6_final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/6_final_summary.rpt
