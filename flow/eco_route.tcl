source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage $flow_dir/eco_place.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# the patch's nets only; every other net keeps its wires
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $route_iterations

write_db $flow_dir/eco_route.odb
