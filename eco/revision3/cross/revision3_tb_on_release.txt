errors: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
errors: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
errors: register 42 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
errors: write of 00000000 to 10 answered 0, expected 2
errors: write of 00000000 to 20 answered 0, expected 2
errors: write of 00000000 to 30 answered 0, expected 2
errors: write of 00000000 to 3c answered 0, expected 2
errors: write of 00000000 to 40 answered 0, expected 2
errors: write of 00000103 to 39 with strobes 0010 answered 0, expected 2
errors: write of fffec54c to 14 answered 0, expected 2
errors: write of fffffffa to 10 answered 0, expected 2
errors: write of ffffffff to 10 answered 0, expected 2
errors: write of ffffffff to 14 answered 0, expected 2
errors: write of ffffffff to 14 with strobes 0000 answered 0, expected 2
errors: write of ffffffff to 20 answered 0, expected 2
errors: write of ffffffff to 24 answered 0, expected 2
errors: write of ffffffff to 28 answered 0, expected 2
errors: write of ffffffff to 2c answered 0, expected 2
errors: write of ffffffff to 2c with strobes 0001 answered 0, expected 2
errors: write of ffffffff to 30 answered 0, expected 2
errors: write of ffffffff to 34 answered 0, expected 2
errors: write of ffffffff to 34 with strobes 0000 answered 0, expected 2
errors: write of ffffffff to 38 answered 0, expected 2
errors: write of ffffffff to 3c answered 0, expected 2
errors: write of ffffffff to 40 answered 0, expected 2
errors: write of ffffffff to 43 with strobes 1111 answered 0, expected 2
flush: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
full_tables: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
latency: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
launch_stall: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
overlap: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
reset_axi: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
reset_axi: write of ffffffff to 14 answered 0, expected 2
reset_both: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
reset_both: write of ffffffff to 28 answered 0, expected 2
reset_core: first AXI read after the core reset failed
reset_core: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
seed: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
shift: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
shift: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
workload: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff
