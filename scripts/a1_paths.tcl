source [file join [file dirname [info script]] .. flow load.tcl]

# the paths through every net that the stepping changed, on the extracted wires of the views:
# setup and slew at SS, hold and slew at FF, one corner a session
set corner $::env(CORNER)
set ::clock_tree_built 1
read_technology
read_libraries [list $corner]
read_db $flow_dir/6_final.odb
read_sdc $::env(SDC)
set_wire_values
set_propagated_clock [all_clocks]
read_spef $flow_dir/views/wpq_$corner.spef

set stream [open $flow_dir/metal_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream

set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $::env(REPORT) w]
puts $report [format "%-16s %-22s %9s %9s %8s" net driver slack_ps slew_ps cap_ff]
foreach name $changed {
  set net [get_nets [string map {\\ {}} $name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "a1_paths: $name has [llength $driver] drivers"
  }
  set slack [get_property $driver [expr {$path_delay eq "max" ? "slack_max" : "slack_min"}]]
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  report_net -digits 3 [get_full_name $net] > $flow_dir/net_$corner.rpt
  set file [open $flow_dir/net_$corner.rpt]
  regexp {Total capacitance: [0-9.]+-([0-9.]+)} [read $file] match cap
  close $file
  set slack_text [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "untimed"}]
  puts $report [format "%-16s %-22s %9s %9.1f %8.2f" [get_full_name $net] \
    [get_property [get_cells -of_objects $driver] ref_name] $slack_text $slew $cap]
}
close $report
puts "a1_paths: written to $::env(REPORT)"
