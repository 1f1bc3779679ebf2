name,figure,value
goby_olu,bench_cycles,3640
goby_olu,bench_intake_per_cycle,4
goby_olu,bench_merge_width,4
goby_olu,bench_overdraw_end_ns,2052
goby_olu,bench_overdraw_start_ns,1483.2
goby_olu,bench_release_latency_cycles,9
goby_olu,bench_shift_end_ns,4047.1
goby_olu,bench_shift_start_ns,1547.1
goby_olu,bench_warp_interval_cycles,8
goby_olu,cell_area_um2,6166.09
goby_olu,core_area_um2,81543
goby_olu,die_area_um2,81543
goby_olu,excepted_endpoints,12
goby_olu,exceptions,12
goby_olu,hold_slack_ns,0.011492
goby_olu,multicycles,3
goby_olu,period_ns,1.111
goby_olu,power_mw,207.676
goby_olu,setup_slack_ns,0.094529
goby_olu,synth_cells,26417
goby_olu,timed_endpoints,77780
goby_olu,warp_cycles_times_width,32
goby_olu,wire_length_um,497707
goby_olu_1ghz,bench_cycles,3640
goby_olu_1ghz,bench_intake_per_cycle,4
goby_olu_1ghz,bench_merge_width,4
goby_olu_1ghz,bench_overdraw_end_ns,1847
goby_olu_1ghz,bench_overdraw_start_ns,1335
goby_olu_1ghz,bench_release_latency_cycles,9
goby_olu_1ghz,bench_shift_end_ns,3893.5
goby_olu_1ghz,bench_shift_start_ns,1393.5
goby_olu_1ghz,bench_warp_interval_cycles,8
goby_olu_1ghz,cell_area_um2,6099.16
goby_olu_1ghz,core_area_um2,81543
goby_olu_1ghz,die_area_um2,81543
goby_olu_1ghz,excepted_endpoints,12
goby_olu_1ghz,exceptions,12
goby_olu_1ghz,hold_slack_ns,0.008575
goby_olu_1ghz,multicycles,3
goby_olu_1ghz,period_ns,1
goby_olu_1ghz,power_mw,230.73
goby_olu_1ghz,setup_slack_ns,0.030988
goby_olu_1ghz,synth_cells,26499
goby_olu_1ghz,timed_endpoints,77780
goby_olu_1ghz,warp_cycles_times_width,32
goby_olu_1ghz,wire_length_um,506137
goby_olu_r3,bench_cycles,3640
goby_olu_r3,bench_intake_per_cycle,4
goby_olu_r3,bench_merge_width,4
goby_olu_r3,bench_overdraw_end_ns,2054.2
goby_olu_r3,bench_overdraw_start_ns,1483.2
goby_olu_r3,bench_release_latency_cycles,9
goby_olu_r3,bench_shift_end_ns,4051.5
goby_olu_r3,bench_shift_start_ns,1551.5
goby_olu_r3,bench_warp_interval_cycles,8
goby_olu_r3,cell_area_um2,6080.31
goby_olu_r3,core_area_um2,81543
goby_olu_r3,die_area_um2,81543
goby_olu_r3,excepted_endpoints,12
goby_olu_r3,exceptions,12
goby_olu_r3,hold_slack_ns,0.010162
goby_olu_r3,multicycles,3
goby_olu_r3,period_ns,1.111
goby_olu_r3,power_mw,207.133
goby_olu_r3,setup_slack_ns,0.117301
goby_olu_r3,synth_cells,26158
goby_olu_r3,timed_endpoints,77464
goby_olu_r3,warp_cycles_times_width,32
goby_olu_r3,wire_length_um,497202
olu_bank,bench_cycles,3640
olu_bank,bench_intake_per_cycle,4
olu_bank,bench_merge_width,4
olu_bank,bench_overdraw_end_ns,2052
olu_bank,bench_overdraw_start_ns,1483.2
olu_bank,bench_release_latency_cycles,9
olu_bank,bench_shift_end_ns,4047.1
olu_bank,bench_shift_start_ns,1547.1
olu_bank,bench_warp_interval_cycles,8
olu_bank,cell_area_um2,2590.63
olu_bank,core_area_um2,6510.26
olu_bank,die_area_um2,6870.68
olu_bank,excepted_endpoints,0
olu_bank,exceptions,2
olu_bank,hold_slack_ns,0.013263
olu_bank,period_ns,1.111
olu_bank,power_mw,24.5844
olu_bank,setup_slack_ns,0.045303
olu_bank,synth_cells,10987
olu_bank,timed_endpoints,30309
olu_bank,wire_length_um,90421.5
olu_bank_1ghz,bench_cycles,3640
olu_bank_1ghz,bench_intake_per_cycle,4
olu_bank_1ghz,bench_merge_width,4
olu_bank_1ghz,bench_overdraw_end_ns,1847
olu_bank_1ghz,bench_overdraw_start_ns,1335
olu_bank_1ghz,bench_release_latency_cycles,9
olu_bank_1ghz,bench_shift_end_ns,3893.5
olu_bank_1ghz,bench_shift_start_ns,1393.5
olu_bank_1ghz,bench_warp_interval_cycles,8
olu_bank_1ghz,cell_area_um2,2607.3
olu_bank_1ghz,core_area_um2,6510.26
olu_bank_1ghz,die_area_um2,6870.68
olu_bank_1ghz,excepted_endpoints,0
olu_bank_1ghz,exceptions,2
olu_bank_1ghz,hold_slack_ns,0.0132
olu_bank_1ghz,period_ns,1
olu_bank_1ghz,power_mw,27.3122
olu_bank_1ghz,setup_slack_ns,0.028166
olu_bank_1ghz,synth_cells,10922
olu_bank_1ghz,timed_endpoints,30309
olu_bank_1ghz,wire_length_um,90239.2
