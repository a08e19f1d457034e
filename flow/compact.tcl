# compact derivative of the 900 MHz block, read after settings.tcl

# floorplan
# 65% of the core as counted at rtl freeze, over 9,098 um2 of cells and 28,792 um2 of macros
set target_utilization 0.65
set frozen_core {220.32 264.60}

# five equal pin channels, each under the least row width, so none holds rows
set channel_plan equal

# every macro turns its clock and address pins to the band, the metadata macros too, so
# that no macro clock pin stands far from a row
set orientations {
  north {meta {R180 MX} data {R180 MX}}
  south {meta {MY R0} data {MY R0}}
}

# the index pair hangs below the north tier at the back-to-back edge after this slot
set index_slot 1

# pins keep the edge and order of the 900 MHz floorplan in new positions
set pin_order_file [file join [file dirname [info script]] pin_plan.tcl]

# placement
set port_buffers_at_pins [concat $west_pins $east_pins]

# clock tree and repair
# the walk loop keeps 48 ps for the stop term of the poison revision
set loop_reserve 48

# the data macros' write data pins stand up to 84 um up rowless channels, so the delay cells
# of the last hold repair can drive long wires; their slew keeps 10% of its limit in hand
set route_slew_margin 10

# eco
# the walk loop's sign-off slack in the compact base (+153.7 ps from the probe pointer, the
# lower of its two starts) less the 48 ps kept for the stop term
set eco_setup_margin 105

# paths into and out of the revision's new registers are held to the base's 5 ps hold margin,
# judged on placement estimates, which took a chain neighbour's clock as 10 ps earlier than
# the extracted tree does; at 5 and at 10 ps that scan path kept +5.7 ps on extracted wires
set eco_hold_margin [expr {$hold_margin + 10}]
