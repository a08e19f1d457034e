# 1 GHz grade, read after settings.tcl

# floorplan
set pin_plan_file [file join [file dirname [info script]] pin_plan.tcl]

# placement
set port_buffers_at_pins [concat $west_pins $east_pins]

# synthesis and repair may use SLVT cells, within the cap of 35% of the cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# clock tree and repair
# the walk loop keeps 48 ps for the stop term of the poison revision
set loop_reserve 48

# eco
# the walk loop's sign-off slack in the 1 GHz base (+116.2 ps) less the 48 ps kept for the stop term
set eco_setup_margin 68
