source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage $flow_dir/5_route.odb {slow fast}

filler_placement $fill_cells
global_connect
check_placement

write_db $flow_dir/6_final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# extracted timing, one scene per corner
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner $corner \
    -format full_clock_expanded -digits 3 > $report_dir/6_final_setup_$corner.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner $corner \
    -format full_clock_expanded -digits 3 > $report_dir/6_final_hold_$corner.rpt
}
report_tns > $report_dir/6_final_summary.rpt
report_wns >> $report_dir/6_final_summary.rpt
report_worst_slack -min >> $report_dir/6_final_summary.rpt
report_design_area >> $report_dir/6_final_summary.rpt
report_clock_skew >> $report_dir/6_final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/6_final_summary.rpt
