source [file join [file dirname [info script]] load.tcl]

load_stage $flow_dir/3_place.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros are sinks of the same tree as their registers, which keeps their clock
# pins within a few tens of picoseconds of the registers that feed and take them
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
repair_clock_nets

# timing behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
reserve_loop_slack
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $report_dir/4_cts_hold.rpt
report_tns > $report_dir/4_cts_summary.rpt
report_wns >> $report_dir/4_cts_summary.rpt
report_worst_slack -min >> $report_dir/4_cts_summary.rpt
report_design_area >> $report_dir/4_cts_summary.rpt

# macro clocks against the registers that feed and take them
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}
set stream [open $report_dir/4_cts_macro_clocks.rpt w]
puts $stream [format "%-28s %9s %9s %9s %6s" macro "clock ps" "regs ps" "diff ps" regs]
foreach macro [get_cells -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $macro]
  set clock_pins {}
  foreach pin [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only] {
    lappend clock_pins $pin
  }
  foreach pin [get_fanout -from [get_pins $name/* -filter "direction == output"] -endpoints_only] {
    lappend clock_pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  }
  set arrivals {}
  foreach pin [lsort -unique $clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || ![string match */CLK [get_full_name $pin]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set own [clock_arrival [get_pins $name/clk]]
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
  puts $stream [format "%-28s %9.1f %9.1f %9.1f %6d" $name $own $mean [expr {$own - $mean}] [llength $arrivals]]
}
close $stream

save_stage 4_cts
