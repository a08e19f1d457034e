source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage $flow_dir/4_cts.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
reserve_loop_slack
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# global route, then repair on its wires
global_route -congestion_report_file $report_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $global_route_hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_tns > $report_dir/5_groute_summary.rpt
report_wns >> $report_dir/5_groute_summary.rpt
report_worst_slack -min >> $report_dir/5_groute_summary.rpt

detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $route_iterations

# repair on extracted wires, then route the changed nets again
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $route_hold_margin

# delay cells of the last hold repair can drive a long channel wire near the slew limit
if {[info exists route_slew_margin]} {
  repair_design -slew_margin $route_slew_margin
}
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $report_dir/5_route_antennas.rpt

save_stage 5_route
