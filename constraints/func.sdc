# scan shift and the reset bypass stay off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# walk loop, from the metadata macros' read data and from the probe pointer to their
# addresses, reported as a group of its own so that its worst path is listed beside the
# worst of the whole clock; it changes no slack
group_path -name walk_loop \
    -from [concat [get_pins {u_bank*.u_meta.u_macro/clk}] [get_cells {u_walk.probe_ptr*}]] \
    -to [get_pins {u_bank*.u_meta.u_macro/addr_in*}]
