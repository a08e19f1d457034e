name,figure,value
wpq,bench_ack_wait_max,7
wpq,bench_append_interval,2.416
wpq,bench_busy_bank_append_interval,3.041
wpq,bench_busy_bank_home_gap,12
wpq,bench_busy_bank_mean_probes,7
wpq,bench_busy_bank_write_gap,10
wpq,bench_cycles,17987
wpq,bench_first_probe_latency,6
wpq,bench_hot_bank_append_interval,3.694
wpq,bench_hot_bank_lookup_interval,3.746
wpq,bench_hot_bank_mean_probes,3.02
wpq,bench_hot_bank_paced_append_interval,3
wpq,bench_hot_bank_paced_lookup_interval,3
wpq,bench_hot_bank_paced_mean_probes,1.49
wpq,bench_hot_bank_paced_write_gap,3
wpq,bench_hot_bank_write_gap,10
wpq,bench_hot_line_append_interval,2.611
wpq,bench_hot_line_full_append_interval,2.546
wpq,bench_hot_line_full_lookup_interval,2.079
wpq,bench_hot_line_lookup_interval,2.111
wpq,bench_hot_line_mean_probes,1.11
wpq,bench_lookup_interval,2.438
wpq,bench_lookup_latency,13
wpq,bench_mean_probes,1.69
wpq,bench_pfail_checkpoint_cycles,230
wpq,bench_stall_append_interval,3
wpq,bench_stall_occupancy_early,6
wpq,bench_stall_occupancy_late,6
wpq,bench_stride_append_interval,2.263
wpq,bench_stride_lookup_interval,2.013
wpq,bench_stride_mean_probes,1.02
wpq,bench_sustained_from_ns,3741
wpq,bench_sustained_to_ns,17073
wpq,cell_area_um2,10220.4
wpq,core_area_um2,71569.1
wpq,die_area_um2,72734.4
wpq,excepted_endpoints,622
wpq,exceptions,10
wpq,hold_slack_ns,0.009337
wpq,max_delays_ns,1.111
wpq,period_ns,1.111
wpq,power_mw,141.076
wpq,setup_slack_ns,0.097479
wpq,synth_cells,49797
wpq,timed_endpoints,65484
wpq,wire_length_um,1.14431e+06
wpq_1ghz,bench_ack_wait_max,7
wpq_1ghz,bench_append_interval,2.436
wpq_1ghz,bench_busy_bank_append_interval,3.031
wpq_1ghz,bench_busy_bank_home_gap,13
wpq_1ghz,bench_busy_bank_mean_probes,7
wpq_1ghz,bench_busy_bank_write_gap,9
wpq_1ghz,bench_cycles,17667
wpq_1ghz,bench_first_probe_latency,6
wpq_1ghz,bench_hot_bank_append_interval,3.38
wpq_1ghz,bench_hot_bank_lookup_interval,3.395
wpq_1ghz,bench_hot_bank_mean_probes,3.01
wpq_1ghz,bench_hot_bank_paced_append_interval,3
wpq_1ghz,bench_hot_bank_paced_lookup_interval,3
wpq_1ghz,bench_hot_bank_paced_mean_probes,1.26
wpq_1ghz,bench_hot_bank_paced_write_gap,3
wpq_1ghz,bench_hot_bank_write_gap,11
wpq_1ghz,bench_hot_line_append_interval,2.606
wpq_1ghz,bench_hot_line_full_append_interval,2.541
wpq_1ghz,bench_hot_line_full_lookup_interval,2.077
wpq_1ghz,bench_hot_line_lookup_interval,2.107
wpq_1ghz,bench_hot_line_mean_probes,1.12
wpq_1ghz,bench_lookup_interval,2.466
wpq_1ghz,bench_lookup_latency,13
wpq_1ghz,bench_mean_probes,1.68
wpq_1ghz,bench_pfail_checkpoint_cycles,237
wpq_1ghz,bench_stall_append_interval,3
wpq_1ghz,bench_stall_occupancy_early,6
wpq_1ghz,bench_stall_occupancy_late,6
wpq_1ghz,bench_stride_append_interval,2.265
wpq_1ghz,bench_stride_lookup_interval,2.014
wpq_1ghz,bench_stride_mean_probes,1.02
wpq_1ghz,bench_sustained_from_ns,3429
wpq_1ghz,bench_sustained_to_ns,15429
wpq_1ghz,cell_area_um2,10572.2
wpq_1ghz,core_area_um2,71569.1
wpq_1ghz,die_area_um2,72734.4
wpq_1ghz,excepted_endpoints,622
wpq_1ghz,exceptions,10
wpq_1ghz,hold_slack_ns,0.009567
wpq_1ghz,max_delays_ns,1
wpq_1ghz,period_ns,1
wpq_1ghz,power_mw,150.701
wpq_1ghz,setup_slack_ns,0.015097
wpq_1ghz,synth_cells,51158
wpq_1ghz,timed_endpoints,65484
wpq_1ghz,wire_length_um,1.16767e+06
wpq_1ghz_poison,bench_ack_wait_max,7
wpq_1ghz_poison,bench_append_interval,2.441
wpq_1ghz_poison,bench_busy_bank_append_interval,3.031
wpq_1ghz_poison,bench_busy_bank_home_gap,13
wpq_1ghz_poison,bench_busy_bank_mean_probes,7
wpq_1ghz_poison,bench_busy_bank_write_gap,9
wpq_1ghz_poison,bench_cycles,17781
wpq_1ghz_poison,bench_first_probe_latency,6
wpq_1ghz_poison,bench_hot_bank_append_interval,3.749
wpq_1ghz_poison,bench_hot_bank_lookup_interval,3.357
wpq_1ghz_poison,bench_hot_bank_mean_probes,2.75
wpq_1ghz_poison,bench_hot_bank_paced_append_interval,3
wpq_1ghz_poison,bench_hot_bank_paced_lookup_interval,3
wpq_1ghz_poison,bench_hot_bank_paced_mean_probes,1.24
wpq_1ghz_poison,bench_hot_bank_paced_write_gap,3
wpq_1ghz_poison,bench_hot_bank_write_gap,13
wpq_1ghz_poison,bench_hot_line_append_interval,2.607
wpq_1ghz_poison,bench_hot_line_full_append_interval,2.553
wpq_1ghz_poison,bench_hot_line_full_lookup_interval,2.074
wpq_1ghz_poison,bench_hot_line_lookup_interval,2.117
wpq_1ghz_poison,bench_hot_line_mean_probes,1.12
wpq_1ghz_poison,bench_lookup_interval,2.398
wpq_1ghz_poison,bench_lookup_latency,13
wpq_1ghz_poison,bench_mean_probes,1.62
wpq_1ghz_poison,bench_pfail_checkpoint_cycles,244
wpq_1ghz_poison,bench_stall_append_interval,3
wpq_1ghz_poison,bench_stall_occupancy_early,6
wpq_1ghz_poison,bench_stall_occupancy_late,6
wpq_1ghz_poison,bench_stride_append_interval,2.266
wpq_1ghz_poison,bench_stride_lookup_interval,2.015
wpq_1ghz_poison,bench_stride_mean_probes,1.03
wpq_1ghz_poison,bench_sustained_from_ns,3429
wpq_1ghz_poison,bench_sustained_to_ns,15429
wpq_1ghz_poison,cell_area_um2,10575.5
wpq_1ghz_poison,core_area_um2,71569.1
wpq_1ghz_poison,die_area_um2,72734.4
wpq_1ghz_poison,eco_cells,23
wpq_1ghz_poison,excepted_endpoints,622
wpq_1ghz_poison,exceptions,10
wpq_1ghz_poison,hold_slack_ns,0.001486
wpq_1ghz_poison,max_delays_ns,1
wpq_1ghz_poison,period_ns,1
wpq_1ghz_poison,power_mw,150.485
wpq_1ghz_poison,setup_slack_ns,0.016448
wpq_1ghz_poison,synth_cells,51400
wpq_1ghz_poison,timed_endpoints,65510
wpq_1ghz_poison,wire_length_um,1.16911e+06
wpq_a1,bench_ack_wait_full,5
wpq_a1,bench_ack_wait_half,23
wpq_a1,bench_ack_wait_max,7
wpq_a1,bench_ack_wait_past_bound,0
wpq_a1,bench_ack_wait_third,12
wpq_a1,bench_append_interval,2.416
wpq_a1,bench_busy_bank_append_interval,3.041
wpq_a1,bench_busy_bank_home_gap,12
wpq_a1,bench_busy_bank_mean_probes,7
wpq_a1,bench_busy_bank_write_gap,10
wpq_a1,bench_cycles,17987
wpq_a1,bench_first_probe_latency,6
wpq_a1,bench_hot_bank_append_interval,3.694
wpq_a1,bench_hot_bank_lookup_interval,3.746
wpq_a1,bench_hot_bank_mean_probes,3.02
wpq_a1,bench_hot_bank_paced_append_interval,3
wpq_a1,bench_hot_bank_paced_lookup_interval,3
wpq_a1,bench_hot_bank_paced_mean_probes,1.49
wpq_a1,bench_hot_bank_paced_write_gap,3
wpq_a1,bench_hot_bank_write_gap,10
wpq_a1,bench_hot_line_append_interval,2.611
wpq_a1,bench_hot_line_full_append_interval,2.546
wpq_a1,bench_hot_line_full_lookup_interval,2.079
wpq_a1,bench_hot_line_lookup_interval,2.111
wpq_a1,bench_hot_line_mean_probes,1.11
wpq_a1,bench_lookup_interval,2.438
wpq_a1,bench_lookup_latency,13
wpq_a1,bench_mean_probes,1.69
wpq_a1,bench_pfail_checkpoint_cycles,230
wpq_a1,bench_stall_append_interval,3
wpq_a1,bench_stall_occupancy_early,6
wpq_a1,bench_stall_occupancy_late,6
wpq_a1,bench_stride_append_interval,2.263
wpq_a1,bench_stride_lookup_interval,2.013
wpq_a1,bench_stride_mean_probes,1.02
wpq_a1,bench_sustained_from_ns,3741
wpq_a1,bench_sustained_to_ns,17073
wpq_a1,cell_area_um2,10220.4
wpq_a1,core_area_um2,71569.1
wpq_a1,die_area_um2,72734.4
wpq_a1,eco_cells,0
wpq_a1,excepted_endpoints,622
wpq_a1,exceptions,10
wpq_a1,hold_slack_ns,0.009337
wpq_a1,max_delays_ns,1.111
wpq_a1,period_ns,1.111
wpq_a1,power_mw,141.079
wpq_a1,setup_slack_ns,0.096911
wpq_a1,synth_cells,49799
wpq_a1,timed_endpoints,65484
wpq_a1,wire_length_um,1.14462e+06
wpq_b0,bench_ack_wait_full,5
wpq_b0,bench_ack_wait_half,23
wpq_b0,bench_ack_wait_max,7
wpq_b0,bench_ack_wait_past_bound,0
wpq_b0,bench_ack_wait_third,12
wpq_b0,bench_append_interval,2.416
wpq_b0,bench_busy_bank_append_interval,3.041
wpq_b0,bench_busy_bank_home_gap,12
wpq_b0,bench_busy_bank_mean_probes,7
wpq_b0,bench_busy_bank_write_gap,10
wpq_b0,bench_cycles,17987
wpq_b0,bench_first_probe_latency,6
wpq_b0,bench_hot_bank_append_interval,3.694
wpq_b0,bench_hot_bank_lookup_interval,3.746
wpq_b0,bench_hot_bank_mean_probes,3.02
wpq_b0,bench_hot_bank_paced_append_interval,3
wpq_b0,bench_hot_bank_paced_lookup_interval,3
wpq_b0,bench_hot_bank_paced_mean_probes,1.49
wpq_b0,bench_hot_bank_paced_write_gap,3
wpq_b0,bench_hot_bank_write_gap,10
wpq_b0,bench_hot_line_append_interval,2.611
wpq_b0,bench_hot_line_full_append_interval,2.546
wpq_b0,bench_hot_line_full_lookup_interval,2.079
wpq_b0,bench_hot_line_lookup_interval,2.111
wpq_b0,bench_hot_line_mean_probes,1.11
wpq_b0,bench_lookup_interval,2.438
wpq_b0,bench_lookup_latency,13
wpq_b0,bench_mean_probes,1.69
wpq_b0,bench_pfail_checkpoint_cycles,230
wpq_b0,bench_stall_append_interval,3
wpq_b0,bench_stall_occupancy_early,6
wpq_b0,bench_stall_occupancy_late,6
wpq_b0,bench_stride_append_interval,2.263
wpq_b0,bench_stride_lookup_interval,2.013
wpq_b0,bench_stride_mean_probes,1.02
wpq_b0,bench_sustained_from_ns,3741
wpq_b0,bench_sustained_to_ns,17073
wpq_b0,cell_area_um2,10419.5
wpq_b0,core_area_um2,71569.1
wpq_b0,die_area_um2,72734.4
wpq_b0,excepted_endpoints,622
wpq_b0,exceptions,10
wpq_b0,hold_slack_ns,0.005068
wpq_b0,max_delays_ns,1.111
wpq_b0,period_ns,1.111
wpq_b0,power_mw,103.548
wpq_b0,setup_slack_ns,0.069936
wpq_b0,synth_cells,51815
wpq_b0,timed_endpoints,65528
wpq_b0,wire_length_um,1.16417e+06
wpq_compact,bench_ack_wait_max,7
wpq_compact,bench_append_interval,2.416
wpq_compact,bench_busy_bank_append_interval,3.041
wpq_compact,bench_busy_bank_home_gap,12
wpq_compact,bench_busy_bank_mean_probes,7
wpq_compact,bench_busy_bank_write_gap,10
wpq_compact,bench_cycles,17987
wpq_compact,bench_first_probe_latency,6
wpq_compact,bench_hot_bank_append_interval,3.694
wpq_compact,bench_hot_bank_lookup_interval,3.746
wpq_compact,bench_hot_bank_mean_probes,3.02
wpq_compact,bench_hot_bank_paced_append_interval,3
wpq_compact,bench_hot_bank_paced_lookup_interval,3
wpq_compact,bench_hot_bank_paced_mean_probes,1.49
wpq_compact,bench_hot_bank_paced_write_gap,3
wpq_compact,bench_hot_bank_write_gap,10
wpq_compact,bench_hot_line_append_interval,2.611
wpq_compact,bench_hot_line_full_append_interval,2.546
wpq_compact,bench_hot_line_full_lookup_interval,2.079
wpq_compact,bench_hot_line_lookup_interval,2.111
wpq_compact,bench_hot_line_mean_probes,1.11
wpq_compact,bench_lookup_interval,2.438
wpq_compact,bench_lookup_latency,13
wpq_compact,bench_mean_probes,1.69
wpq_compact,bench_pfail_checkpoint_cycles,230
wpq_compact,bench_stall_append_interval,3
wpq_compact,bench_stall_occupancy_early,6
wpq_compact,bench_stall_occupancy_late,6
wpq_compact,bench_stride_append_interval,2.263
wpq_compact,bench_stride_lookup_interval,2.013
wpq_compact,bench_stride_mean_probes,1.02
wpq_compact,bench_sustained_from_ns,3741
wpq_compact,bench_sustained_to_ns,17073
wpq_compact,cell_area_um2,10162.4
wpq_compact,core_area_um2,20225.4
wpq_compact,die_area_um2,59348.8
wpq_compact,excepted_endpoints,622
wpq_compact,exceptions,10
wpq_compact,hold_slack_ns,0.010641
wpq_compact,max_delays_ns,1.111
wpq_compact,period_ns,1.111
wpq_compact,power_mw,140.573
wpq_compact,setup_slack_ns,0.102411
wpq_compact,synth_cells,49797
wpq_compact,timed_endpoints,65484
wpq_compact,wire_length_um,1.01808e+06
wpq_compact_poison,bench_ack_wait_max,7
wpq_compact_poison,bench_append_interval,2.429
wpq_compact_poison,bench_busy_bank_append_interval,2.959
wpq_compact_poison,bench_busy_bank_home_gap,12
wpq_compact_poison,bench_busy_bank_mean_probes,7
wpq_compact_poison,bench_busy_bank_write_gap,10
wpq_compact_poison,bench_cycles,17909
wpq_compact_poison,bench_first_probe_latency,6
wpq_compact_poison,bench_hot_bank_append_interval,3.731
wpq_compact_poison,bench_hot_bank_lookup_interval,3.288
wpq_compact_poison,bench_hot_bank_mean_probes,2.69
wpq_compact_poison,bench_hot_bank_paced_append_interval,3
wpq_compact_poison,bench_hot_bank_paced_lookup_interval,3
wpq_compact_poison,bench_hot_bank_paced_mean_probes,1.25
wpq_compact_poison,bench_hot_bank_paced_write_gap,3
wpq_compact_poison,bench_hot_bank_write_gap,11
wpq_compact_poison,bench_hot_line_append_interval,2.623
wpq_compact_poison,bench_hot_line_full_append_interval,2.539
wpq_compact_poison,bench_hot_line_full_lookup_interval,2.077
wpq_compact_poison,bench_hot_line_lookup_interval,2.1
wpq_compact_poison,bench_hot_line_mean_probes,1.09
wpq_compact_poison,bench_lookup_interval,2.4
wpq_compact_poison,bench_lookup_latency,13
wpq_compact_poison,bench_mean_probes,1.63
wpq_compact_poison,bench_pfail_checkpoint_cycles,243
wpq_compact_poison,bench_stall_append_interval,3
wpq_compact_poison,bench_stall_occupancy_early,6
wpq_compact_poison,bench_stall_occupancy_late,6
wpq_compact_poison,bench_stride_append_interval,2.266
wpq_compact_poison,bench_stride_lookup_interval,2.01
wpq_compact_poison,bench_stride_mean_probes,1.02
wpq_compact_poison,bench_sustained_from_ns,3741
wpq_compact_poison,bench_sustained_to_ns,17073
wpq_compact_poison,cell_area_um2,10165.7
wpq_compact_poison,core_area_um2,20225.4
wpq_compact_poison,die_area_um2,59348.8
wpq_compact_poison,eco_cells,23
wpq_compact_poison,excepted_endpoints,622
wpq_compact_poison,exceptions,10
wpq_compact_poison,hold_slack_ns,0.009575
wpq_compact_poison,max_delays_ns,1.111
wpq_compact_poison,period_ns,1.111
wpq_compact_poison,power_mw,140.505
wpq_compact_poison,setup_slack_ns,0.081571
wpq_compact_poison,synth_cells,49878
wpq_compact_poison,timed_endpoints,65510
wpq_compact_poison,wire_length_um,1.01922e+06
wpq_poison,bench_ack_wait_max,7
wpq_poison,bench_append_interval,2.429
wpq_poison,bench_busy_bank_append_interval,2.959
wpq_poison,bench_busy_bank_home_gap,12
wpq_poison,bench_busy_bank_mean_probes,7
wpq_poison,bench_busy_bank_write_gap,10
wpq_poison,bench_cycles,17909
wpq_poison,bench_first_probe_latency,6
wpq_poison,bench_hot_bank_append_interval,3.731
wpq_poison,bench_hot_bank_lookup_interval,3.288
wpq_poison,bench_hot_bank_mean_probes,2.69
wpq_poison,bench_hot_bank_paced_append_interval,3
wpq_poison,bench_hot_bank_paced_lookup_interval,3
wpq_poison,bench_hot_bank_paced_mean_probes,1.25
wpq_poison,bench_hot_bank_paced_write_gap,3
wpq_poison,bench_hot_bank_write_gap,11
wpq_poison,bench_hot_line_append_interval,2.623
wpq_poison,bench_hot_line_full_append_interval,2.539
wpq_poison,bench_hot_line_full_lookup_interval,2.077
wpq_poison,bench_hot_line_lookup_interval,2.1
wpq_poison,bench_hot_line_mean_probes,1.09
wpq_poison,bench_lookup_interval,2.4
wpq_poison,bench_lookup_latency,13
wpq_poison,bench_mean_probes,1.63
wpq_poison,bench_pfail_checkpoint_cycles,243
wpq_poison,bench_stall_append_interval,3
wpq_poison,bench_stall_occupancy_early,6
wpq_poison,bench_stall_occupancy_late,6
wpq_poison,bench_stride_append_interval,2.266
wpq_poison,bench_stride_lookup_interval,2.01
wpq_poison,bench_stride_mean_probes,1.02
wpq_poison,bench_sustained_from_ns,3741
wpq_poison,bench_sustained_to_ns,17073
wpq_poison,cell_area_um2,10223.9
wpq_poison,core_area_um2,71569.1
wpq_poison,die_area_um2,72734.4
wpq_poison,eco_cells,24
wpq_poison,excepted_endpoints,622
wpq_poison,exceptions,10
wpq_poison,hold_slack_ns,0.009347
wpq_poison,max_delays_ns,1.111
wpq_poison,period_ns,1.111
wpq_poison,power_mw,141.013
wpq_poison,setup_slack_ns,0.037021
wpq_poison,synth_cells,49878
wpq_poison,timed_endpoints,65510
wpq_poison,wire_length_um,1.14542e+06
wpq_poison_a1,bench_ack_wait_full,5
wpq_poison_a1,bench_ack_wait_half,23
wpq_poison_a1,bench_ack_wait_max,7
wpq_poison_a1,bench_ack_wait_past_bound,0
wpq_poison_a1,bench_ack_wait_third,12
wpq_poison_a1,bench_append_interval,2.429
wpq_poison_a1,bench_busy_bank_append_interval,2.959
wpq_poison_a1,bench_busy_bank_home_gap,12
wpq_poison_a1,bench_busy_bank_mean_probes,7
wpq_poison_a1,bench_busy_bank_write_gap,10
wpq_poison_a1,bench_cycles,17909
wpq_poison_a1,bench_first_probe_latency,6
wpq_poison_a1,bench_hot_bank_append_interval,3.731
wpq_poison_a1,bench_hot_bank_lookup_interval,3.288
wpq_poison_a1,bench_hot_bank_mean_probes,2.69
wpq_poison_a1,bench_hot_bank_paced_append_interval,3
wpq_poison_a1,bench_hot_bank_paced_lookup_interval,3
wpq_poison_a1,bench_hot_bank_paced_mean_probes,1.25
wpq_poison_a1,bench_hot_bank_paced_write_gap,3
wpq_poison_a1,bench_hot_bank_write_gap,11
wpq_poison_a1,bench_hot_line_append_interval,2.623
wpq_poison_a1,bench_hot_line_full_append_interval,2.539
wpq_poison_a1,bench_hot_line_full_lookup_interval,2.077
wpq_poison_a1,bench_hot_line_lookup_interval,2.1
wpq_poison_a1,bench_hot_line_mean_probes,1.09
wpq_poison_a1,bench_lookup_interval,2.4
wpq_poison_a1,bench_lookup_latency,13
wpq_poison_a1,bench_mean_probes,1.63
wpq_poison_a1,bench_pfail_checkpoint_cycles,243
wpq_poison_a1,bench_stall_append_interval,3
wpq_poison_a1,bench_stall_occupancy_early,6
wpq_poison_a1,bench_stall_occupancy_late,6
wpq_poison_a1,bench_stride_append_interval,2.266
wpq_poison_a1,bench_stride_lookup_interval,2.01
wpq_poison_a1,bench_stride_mean_probes,1.02
wpq_poison_a1,bench_sustained_from_ns,3741
wpq_poison_a1,bench_sustained_to_ns,17073
wpq_poison_a1,cell_area_um2,10223.9
wpq_poison_a1,core_area_um2,71569.1
wpq_poison_a1,die_area_um2,72734.4
wpq_poison_a1,eco_cells,0
wpq_poison_a1,excepted_endpoints,622
wpq_poison_a1,exceptions,10
wpq_poison_a1,hold_slack_ns,0.00935
wpq_poison_a1,max_delays_ns,1.111
wpq_poison_a1,period_ns,1.111
wpq_poison_a1,power_mw,141.016
wpq_poison_a1,setup_slack_ns,0.036938
wpq_poison_a1,synth_cells,49929
wpq_poison_a1,timed_endpoints,65510
wpq_poison_a1,wire_length_um,1.14573e+06
wpq_poison_b0,bench_ack_wait_full,5
wpq_poison_b0,bench_ack_wait_half,23
wpq_poison_b0,bench_ack_wait_max,7
wpq_poison_b0,bench_ack_wait_past_bound,0
wpq_poison_b0,bench_ack_wait_third,12
wpq_poison_b0,bench_append_interval,2.429
wpq_poison_b0,bench_busy_bank_append_interval,2.959
wpq_poison_b0,bench_busy_bank_home_gap,12
wpq_poison_b0,bench_busy_bank_mean_probes,7
wpq_poison_b0,bench_busy_bank_write_gap,10
wpq_poison_b0,bench_cycles,17909
wpq_poison_b0,bench_first_probe_latency,6
wpq_poison_b0,bench_hot_bank_append_interval,3.731
wpq_poison_b0,bench_hot_bank_lookup_interval,3.288
wpq_poison_b0,bench_hot_bank_mean_probes,2.69
wpq_poison_b0,bench_hot_bank_paced_append_interval,3
wpq_poison_b0,bench_hot_bank_paced_lookup_interval,3
wpq_poison_b0,bench_hot_bank_paced_mean_probes,1.25
wpq_poison_b0,bench_hot_bank_paced_write_gap,3
wpq_poison_b0,bench_hot_bank_write_gap,11
wpq_poison_b0,bench_hot_line_append_interval,2.623
wpq_poison_b0,bench_hot_line_full_append_interval,2.539
wpq_poison_b0,bench_hot_line_full_lookup_interval,2.077
wpq_poison_b0,bench_hot_line_lookup_interval,2.1
wpq_poison_b0,bench_hot_line_mean_probes,1.09
wpq_poison_b0,bench_lookup_interval,2.4
wpq_poison_b0,bench_lookup_latency,13
wpq_poison_b0,bench_mean_probes,1.63
wpq_poison_b0,bench_pfail_checkpoint_cycles,243
wpq_poison_b0,bench_stall_append_interval,3
wpq_poison_b0,bench_stall_occupancy_early,6
wpq_poison_b0,bench_stall_occupancy_late,6
wpq_poison_b0,bench_stride_append_interval,2.266
wpq_poison_b0,bench_stride_lookup_interval,2.01
wpq_poison_b0,bench_stride_mean_probes,1.02
wpq_poison_b0,bench_sustained_from_ns,3741
wpq_poison_b0,bench_sustained_to_ns,17073
wpq_poison_b0,cell_area_um2,10427.1
wpq_poison_b0,core_area_um2,71569.1
wpq_poison_b0,die_area_um2,72734.4
wpq_poison_b0,eco_cells,78
wpq_poison_b0,excepted_endpoints,622
wpq_poison_b0,exceptions,10
wpq_poison_b0,hold_slack_ns,0.005068
wpq_poison_b0,max_delays_ns,1.111
wpq_poison_b0,period_ns,1.111
wpq_poison_b0,power_mw,103.472
wpq_poison_b0,setup_slack_ns,0.069285
wpq_poison_b0,synth_cells,51861
wpq_poison_b0,timed_endpoints,65554
wpq_poison_b0,wire_length_um,1.1663e+06
