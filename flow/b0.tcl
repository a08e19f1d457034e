# stepping B0 of the 900 MHz block, read after settings.tcl

# floorplan: a drop-in for A0 and A1, with the pin shapes of the 900 MHz floorplan as they stand
set pin_plan_file [file join [file dirname [info script]] pin_plan.tcl]

# clock tree and repair
# the walk loop keeps 48 ps for the stop term of the poison revision
set loop_reserve 48

# eco
# a new register may join a chain whose neighbour hangs on another gated branch, so the paths
# into and out of new registers keep the base's hold margin and 10 ps for the routed wires
set eco_hold_margin [expr {$hold_margin + 10}]
