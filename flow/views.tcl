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
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $view_dir/wpq.v
  write_sdc -map_hpins $view_dir/wpq.sdc
}
