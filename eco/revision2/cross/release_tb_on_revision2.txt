errors: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
errors: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
errors: register 42 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
flush: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
full_tables: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
latency: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
launch_stall: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
overlap: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
reset_axi: register 08 reads 00000020, expected 00000040 under mask 0000ffff
reset_axi: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
reset_both: register 08 reads 00000020, expected 00000040 under mask 0000ffff
reset_both: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
reset_core: first AXI read after the core reset failed
reset_core: register 08 reads 00000020, expected 00000040 under mask 0000ffff
reset_core: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
seed: register 08 reads 00000020, expected 00000040 under mask 0000ffff
seed: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
shift: register 08 reads 00000020, expected 00000040 under mask 0000ffff
shift: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
shift: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
workload: register 40 reads 4f4c0002, expected 4f4c0001 under mask ffffffff
