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
goby_olu,cell_area_um2,5911.33
goby_olu,core_area_um2,81543
goby_olu,die_area_um2,81543
goby_olu,excepted_endpoints,12
goby_olu,exceptions,12
goby_olu,hold_slack_ns,0.009721
goby_olu,multicycles,3
goby_olu,period_ns,1.111
goby_olu,power_mw,207.326
goby_olu,setup_slack_ns,0.084717
goby_olu,synth_cells,26156
goby_olu,timed_endpoints,77464
goby_olu,warp_cycles_times_width,32
goby_olu,wire_length_um,506027
olu_bank,bench_cycles,3640
olu_bank,bench_intake_per_cycle,4
olu_bank,bench_merge_width,4
olu_bank,bench_overdraw_end_ns,2054.2
olu_bank,bench_overdraw_start_ns,1483.2
olu_bank,bench_release_latency_cycles,9
olu_bank,bench_shift_end_ns,4051.5
olu_bank,bench_shift_start_ns,1551.5
olu_bank,bench_warp_interval_cycles,8
olu_bank,cell_area_um2,2454.78
olu_bank,core_area_um2,6510.26
olu_bank,die_area_um2,6870.68
olu_bank,excepted_endpoints,0
olu_bank,exceptions,2
olu_bank,hold_slack_ns,0.012887
olu_bank,period_ns,1.111
olu_bank,power_mw,24.5225
olu_bank,setup_slack_ns,0.048954
olu_bank,synth_cells,10541
olu_bank,timed_endpoints,28733
olu_bank,wire_length_um,86012.2
