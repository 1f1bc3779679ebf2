# Goby-OLU pending-table bank (partition), placed eight times in goby_olu
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the specification's estimate of 24,000

[limits]
ir_drop_pct = 0.4              # 3% at 1.25x power is 2.4% at workload power; 0.4% of it is the partition's share

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "die_area_um2"                    # outline at the specification's 53% starting utilization, 68.04 x 100.98 um
max = 6871
