# SCAN CLOCKS
# The four stagger groups shift 1250 ps apart, and the 50% duty keeps every rising and falling edge apart too.
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {1250 6250} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {2500 7500} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {3750 8750} [get_ports scan_clk3]

# GROUP CLOCK MUXES
# With scan_en free, the muxes of groups 1 to 3 would also pass scan_clk0, which those groups never take in shift.
# scan_en changes only while every scan clock is low, and it is high at every shift edge, so that arc is disabled.
foreach group {1 2 3} {
  set_disable_timing -from B1 -to Y [get_cells "u_clock_reset.g_group\\\[$group\\\].u_shift_mux.u_and_or"]
}

source constraints/goby_olu/tester.sdc

# PARTITION CLOCK PINS
# Groups 1 to 3 clock no register at this level. Their chain ports and scan_en count from the clock pin of a
# partition of the group, and the partition's timing view carries its own tree from that pin to its registers. The
# port budgets count from the registers' mean arrival, which that tree puts up to 174 ps after the pin at SS, so the
# maxima take 200 ps more and the output minima 200 ps less. This holds the same with ideal or built clocks and with
# any corners loaded. Read flat, with the partitions as netlists, the pin is hierarchical, and the first cell input
# behind it, which sees the same edge, takes its place.
set partition_tree 200
proc partition_clock {group bank} {
  set pin [get_pins -quiet $bank/clk]
  if {[llength $pin] == 1 && ![get_property $pin is_hierarchical]} {
    return [list -clock scan_clk$group -reference_pin $pin]
  }
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $bank/clk]] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
      return [list -clock scan_clk$group -reference_pin $load]
    }
  }
  error "no clock pin of $bank for scan_clk$group"
}

# SCAN ENABLE
# scan_en changes after the fall of scan_clk3, while every scan clock is low, and must settle before the next
# scan_clk0 edge 1250 ps later. The tester takes a fifth of that window, as it does of the period at the scan ports.
set last_group [partition_clock 3 u_bank6]
set_input_delay {*}$last_group -clock_fall -max [expr {250 + $partition_tree}] [get_ports scan_en]
set_input_delay {*}$last_group -clock_fall -min 0 [get_ports scan_en]

# SCAN PORTS
# Each chain is timed against the scan clock of its own group. Bank b holds chains 16b to 16b+15 and sits in
# group b/2, and the top's own chains 128 to 168 are in group 0.
set group_chains {0 {0 31 128 168} 1 {32 63} 2 {64 95} 3 {96 127}}
dict for {group ranges} $group_chains {
  if {$group == 0} {
    set chain_clock [at_mean_arrival scan_clk0]
    set allowance 0
  } else {
    set chain_clock [partition_clock $group u_bank[expr {2 * $group}]]
    set allowance $partition_tree
  }
  foreach {first last} $ranges {
    set_input_delay {*}$chain_clock -max [expr {2000 + $allowance}] [get_ports "scan_in\[$last:$first\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$last:$first\]"]
    set_output_delay {*}$chain_clock -max [expr {2000 + $allowance}] [get_ports "scan_out\[$last:$first\]"]
    set_output_delay {*}$chain_clock -min [expr {-$allowance}] [get_ports "scan_out\[$last:$first\]"]
  }
}
