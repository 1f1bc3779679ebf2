# Goby-OLU top level, 1 GHz grade, with eight olu_bank partitions of the same grade
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling for the top's own cells: twice the specification's estimate of 16,000

[limits]
ir_drop_pct = 2.0              # 3% at 1.25x power is 2.4% at workload power; 2.0% of it is the top's share

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "launch_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "pin"                # the control port is timed against the forwarded clock axi_clk_out

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_intake_per_cycle"          # fragments accepted per cycle, sustained, no bank collision
min = 4.0

[[goal]]
figure = "warp_cycles_times_width"         # the warp interval is 32 / MERGE_WIDTH cycles
value = "bench_warp_interval_cycles * bench_merge_width"
max = 32.0

[[goal]]
figure = "bench_release_latency_cycles"    # release to woken lane in the repacker, without contention
max = 10

[[goal]]
figure = "die_area_um2"                    # release 1.4's outline, so that the grade is a drop-in: 336.7 x 242.2 um
max = 81544
