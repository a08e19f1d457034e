# libraries
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_256x32.lef]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram7_256x32.lib]
set threshold_tags {R L SL}
set corner_tags {slow SS fast FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_SL}
# hold repair left the LVT delay cells unused and padded with plain RVT buffers, so the RVT
# delay cells are the ones freed for it
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# floorplan
set target_utilization 0.53
set aspect_ratio 1.2
set core_margin 1.08
set frozen_core {244.08 293.22}
set macro_halo_x 1.08
set macro_halo_y 2.16
set least_row_width 14.0
set data_channel 10.8
set meta_channel_min 16.0
set meta_channel_max 20.0
set tier_setback_min 3.0
set index_gap 4.32
set north_tier {{{data 0} {0 1}} {meta {0 1}} {meta {2 3}} {{data 1} {0 1}} {{data 1} {2 3}}}
set south_tier {{{data 0} {2 3}} {{data 2} {0 1}} {{data 2} {2 3}} {{data 3} {0 1}} {{data 3} {2 3}}}
set orientations {
  north {meta {MY R0} data {R180 MX}}
  south {meta {R180 MX} data {MY R0}}
}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set west_pins {hw_* lk_* rsp_*}
set east_pins {dw_* dr_*}
set south_pins {reg_* pwr_fail clk rst_n scan_* test_mode}
set side_layers {M4 M6}
set south_layers {M5}
set south_span 14.0

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_track_period 3
set supply_layers {M8 M9}

# scan
set scan_chains 12
set scan_skip_patterns {*u_rst_sync.* *u_reg_rst_sync.* *u_pfail_sync.* *u_reg_cdc.*sync*}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_strip_height 6.48

# power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.032 -spacing 0.16 -pitch 5.376}
set m8_strap {-width 1.6 -spacing 1.0 -pitch 10.8}
set m9_strap {-width 1.6 -spacing 1.0 -pitch 10.8}
set top_strap_margin 1.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_m9_rc {M8 8.4e-3 M9 8.9e-3}

# placement
set place_density 0.62
set scan_place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L
set port_buffers_at_pins {}

# spare gates and room for the poison revision
set spare_groups {walk {u_walk} merge {u_merge} response {u_rsp_if}}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cells {
  NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4 AND2x2_ASAP7_75t_L 3 OR2x2_ASAP7_75t_L 3
  AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2 AO21x1_ASAP7_75t_L 2 OA21x2_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 4
  BUFx2_ASAP7_75t_L 4
}
set poison_room {20.0 20.0 50}

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 30
set setup_margin 0
set setup_uncertainty 30
set loop_reserve 0
set hold_margin 5

# hold repair pads every end that meets hold narrowly unless its margin is below zero, so
# on global routes it takes the misses alone and the padding waits for extracted wires
set global_route_hold_margin -0.1
set route_hold_margin 2

# the ECO sizes its new cells for paths through them to keep this setup slack (ps): the walk
# loop's sign-off slack in the base (+117.7 ps) less the 48 ps kept for the stop term
set eco_setup_margin 70

# routing
set route_adjustment 0.25
set route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
