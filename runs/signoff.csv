name,figure,value
olu_bank,bench_cycles,3640
olu_bank,bench_intake_per_cycle,4
olu_bank,bench_merge_width,4
olu_bank,bench_overdraw_end_ns,2054.2
olu_bank,bench_overdraw_start_ns,1483.2
olu_bank,bench_release_latency_cycles,9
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
