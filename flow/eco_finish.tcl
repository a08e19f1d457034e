source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage $flow_dir/eco_route.odb {slow fast}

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

# the walk's loop, from the metadata macros' clocks back to their inputs
set meta_clocks [get_pins u_bank*.u_meta.u_macro/clk]
set meta_inputs [get_pins {u_bank*.u_meta.u_macro/addr_in* u_bank*.u_meta.u_macro/ce_in u_bank*.u_meta.u_macro/we_in}]
report_checks -from $meta_clocks -to $meta_inputs -path_delay max -scenes slow -group_path_count 4 \
  -format full_clock_expanded -fields {fanout} -digits 3 > $report_dir/eco_loop_after.rpt
report_checks -from [get_cells u_walk.probe_ptr*] -to $meta_inputs -path_delay max -scenes slow -group_path_count 4 \
  -format full_clock_expanded -fields {fanout} -digits 3 > $report_dir/eco_probe_after.rpt

# the worst paths through the revision's gates
report_checks -through [get_pins -quiet eco_*/Y] -path_delay max -scenes slow -group_path_count 4 \
  -format full_clock_expanded -fields {fanout} -digits 3 > $report_dir/eco_new_gates.rpt

# hold into and out of the cells that the revision added
set new_pins {}
set new_clocks {}
set stream [open $report_dir/eco_added.txt]
foreach name [split [string trim [read $stream]] \n] {
  lappend new_clocks {*}[get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
  foreach pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend new_pins $pin
    }
  }
}
close $stream
report_checks -to $new_pins -path_delay min -group_path_count 6 -format full_clock_expanded -digits 3 \
  > $report_dir/eco_new_cells_hold.rpt

# a change without new registers has no new clock pins to start from
if {[llength $new_clocks] > 0} {
  report_checks -from $new_clocks -path_delay min -group_path_count 6 -format full_clock_expanded -digits 3 \
    > $report_dir/eco_new_cells_hold_from.rpt
}

report_tns > $report_dir/6_final_summary.rpt
report_wns >> $report_dir/6_final_summary.rpt
report_worst_slack -min >> $report_dir/6_final_summary.rpt
report_design_area >> $report_dir/6_final_summary.rpt
report_clock_skew >> $report_dir/6_final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/6_final_summary.rpt
