# Goby-OLU pending-table bank (partition), 1 GHz grade, placed eight times in goby_olu_1ghz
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
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "die_area_um2"                    # release 1.4's outline, so that the grade is a drop-in: 68.04 x 100.98 um
max = 6871
