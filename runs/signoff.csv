name,figure,value
goby_olu,bench_cycles,3640
goby_olu,bench_intake_per_cycle,4
goby_olu,bench_merge_width,4
goby_olu,bench_overdraw_end_ns,2054.2
goby_olu,bench_overdraw_start_ns,1483.2
goby_olu,bench_release_latency_cycles,9
goby_olu,bench_shift_end_ns,4051.5
goby_olu,bench_shift_start_ns,1551.5
goby_olu,bench_warp_interval_cycles,8
goby_olu,cell_area_um2,6080.31
goby_olu,core_area_um2,81543
goby_olu,die_area_um2,81543
goby_olu,excepted_endpoints,12
goby_olu,exceptions,12
goby_olu,hold_slack_ns,0.010162
goby_olu,multicycles,3
goby_olu,period_ns,1.111
goby_olu,power_mw,207.133
goby_olu,setup_slack_ns,0.117301
goby_olu,synth_cells,26111
goby_olu,timed_endpoints,77464
goby_olu,warp_cycles_times_width,32
goby_olu,wire_length_um,497006
goby_olu_1ghz,bench_cycles,3640
goby_olu_1ghz,bench_intake_per_cycle,4
goby_olu_1ghz,bench_merge_width,4
goby_olu_1ghz,bench_overdraw_end_ns,1849
goby_olu_1ghz,bench_overdraw_start_ns,1335
goby_olu_1ghz,bench_release_latency_cycles,9
goby_olu_1ghz,bench_shift_end_ns,3897.5
goby_olu_1ghz,bench_shift_start_ns,1397.5
goby_olu_1ghz,bench_warp_interval_cycles,8
goby_olu_1ghz,cell_area_um2,6148.04
goby_olu_1ghz,core_area_um2,81543
goby_olu_1ghz,die_area_um2,81543
goby_olu_1ghz,excepted_endpoints,12
goby_olu_1ghz,exceptions,12
goby_olu_1ghz,hold_slack_ns,0.010101
goby_olu_1ghz,multicycles,3
goby_olu_1ghz,period_ns,1
goby_olu_1ghz,power_mw,229.96
goby_olu_1ghz,setup_slack_ns,0.058281
goby_olu_1ghz,synth_cells,26277
goby_olu_1ghz,timed_endpoints,77464
goby_olu_1ghz,warp_cycles_times_width,32
goby_olu_1ghz,wire_length_um,498141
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
olu_bank,bench_overdraw_end_ns,2054.2
olu_bank,bench_overdraw_start_ns,1483.2
olu_bank,bench_release_latency_cycles,9
olu_bank,bench_shift_end_ns,4051.5
olu_bank,bench_shift_start_ns,1551.5
olu_bank,bench_warp_interval_cycles,8
olu_bank,cell_area_um2,2481.87
olu_bank,core_area_um2,6510.26
olu_bank,die_area_um2,6870.68
olu_bank,excepted_endpoints,0
olu_bank,exceptions,2
olu_bank,hold_slack_ns,0.012201
olu_bank,period_ns,1.111
olu_bank,power_mw,24.5029
olu_bank,setup_slack_ns,0.054974
olu_bank,synth_cells,10541
olu_bank,timed_endpoints,28733
olu_bank,wire_length_um,86665.9
olu_bank_1ghz,bench_cycles,3640
olu_bank_1ghz,bench_intake_per_cycle,4
olu_bank_1ghz,bench_merge_width,4
olu_bank_1ghz,bench_overdraw_end_ns,1849
olu_bank_1ghz,bench_overdraw_start_ns,1335
olu_bank_1ghz,bench_release_latency_cycles,9
olu_bank_1ghz,bench_shift_end_ns,3897.5
olu_bank_1ghz,bench_shift_start_ns,1397.5
olu_bank_1ghz,bench_warp_interval_cycles,8
olu_bank_1ghz,cell_area_um2,2482.32
olu_bank_1ghz,core_area_um2,6510.26
olu_bank_1ghz,die_area_um2,6870.68
olu_bank_1ghz,excepted_endpoints,0
olu_bank_1ghz,exceptions,2
olu_bank_1ghz,hold_slack_ns,0.013214
olu_bank_1ghz,period_ns,1
olu_bank_1ghz,power_mw,27.1933
olu_bank_1ghz,setup_slack_ns,0.030226
olu_bank_1ghz,synth_cells,10539
olu_bank_1ghz,timed_endpoints,28733
olu_bank_1ghz,wire_length_um,85297.6
