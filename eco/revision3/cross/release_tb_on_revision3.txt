errors: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
errors: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
errors: register 42 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
errors: write of 00000000 to 20 answered 2, expected 0
errors: write of 00000000 to 40 answered 2, expected 0
flush: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
full_tables: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
latency: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
launch_stall: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
overlap: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
reset_axi: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
reset_both: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
reset_core: first AXI read after the core reset failed
reset_core: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
seed: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
shift: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
shift: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
workload: register 40 reads 4f4c0003, expected 4f4c0002 under mask ffffffff
