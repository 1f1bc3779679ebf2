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
goby_olu,cell_area_um2,6163.48
goby_olu,core_area_um2,81543
goby_olu,die_area_um2,81543
goby_olu,excepted_endpoints,12
goby_olu,exceptions,12
goby_olu,hold_slack_ns,0.008429
goby_olu,multicycles,3
goby_olu,period_ns,1.111
goby_olu,power_mw,207.811
goby_olu,setup_slack_ns,0.093068
goby_olu,synth_cells,26437
goby_olu,timed_endpoints,77780
goby_olu,warp_cycles_times_width,32
goby_olu,wire_length_um,506746
goby_olu_1ghz,bench_cycles,3640
goby_olu_1ghz,bench_intake_per_cycle,4
goby_olu_1ghz,bench_merge_width,4
goby_olu_1ghz,bench_overdraw_end_ns,1847
goby_olu_1ghz,bench_overdraw_start_ns,1335
goby_olu_1ghz,bench_release_latency_cycles,9
goby_olu_1ghz,bench_shift_end_ns,3893.5
goby_olu_1ghz,bench_shift_start_ns,1393.5
goby_olu_1ghz,bench_warp_interval_cycles,8
goby_olu_1ghz,cell_area_um2,6165.02
goby_olu_1ghz,core_area_um2,81543
goby_olu_1ghz,die_area_um2,81543
goby_olu_1ghz,excepted_endpoints,12
goby_olu_1ghz,exceptions,12
goby_olu_1ghz,hold_slack_ns,0.010401
goby_olu_1ghz,multicycles,3
goby_olu_1ghz,period_ns,1
goby_olu_1ghz,power_mw,229.949
goby_olu_1ghz,setup_slack_ns,0.027144
goby_olu_1ghz,synth_cells,26481
goby_olu_1ghz,timed_endpoints,77780
goby_olu_1ghz,warp_cycles_times_width,32
goby_olu_1ghz,wire_length_um,503316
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
olu_bank,cell_area_um2,2611.32
olu_bank,core_area_um2,6510.26
olu_bank,die_area_um2,6870.68
olu_bank,excepted_endpoints,0
olu_bank,exceptions,2
olu_bank,hold_slack_ns,0.011387
olu_bank,period_ns,1.111
olu_bank,power_mw,24.5803
olu_bank,setup_slack_ns,0.046548
olu_bank,synth_cells,11013
olu_bank,timed_endpoints,30337
olu_bank,wire_length_um,88451.3
olu_bank_1ghz,bench_cycles,3640
olu_bank_1ghz,bench_intake_per_cycle,4
olu_bank_1ghz,bench_merge_width,4
olu_bank_1ghz,bench_overdraw_end_ns,1847
olu_bank_1ghz,bench_overdraw_start_ns,1335
olu_bank_1ghz,bench_release_latency_cycles,9
olu_bank_1ghz,bench_shift_end_ns,3893.5
olu_bank_1ghz,bench_shift_start_ns,1393.5
olu_bank_1ghz,bench_warp_interval_cycles,8
olu_bank_1ghz,cell_area_um2,2562.84
olu_bank_1ghz,core_area_um2,6510.26
olu_bank_1ghz,die_area_um2,6870.68
olu_bank_1ghz,excepted_endpoints,0
olu_bank_1ghz,exceptions,2
olu_bank_1ghz,hold_slack_ns,0.011566
olu_bank_1ghz,period_ns,1
olu_bank_1ghz,power_mw,27.1994
olu_bank_1ghz,setup_slack_ns,0.036202
olu_bank_1ghz,synth_cells,10937
olu_bank_1ghz,timed_endpoints,30337
olu_bank_1ghz,wire_length_um,86451.9
