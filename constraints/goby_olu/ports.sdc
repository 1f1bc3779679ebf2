source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# FRAGMENT PORTS
set fragment_inputs [get_ports -filter "direction == input" frag_*]
set fragment_outputs [get_ports -filter "direction == output" frag_*]
set_input_delay {*}$core_clock -max 500 $fragment_inputs
set_input_delay {*}$core_clock -min 0 $fragment_inputs
set_output_delay {*}$core_clock -max 500 $fragment_outputs
set_output_delay {*}$core_clock -min 0 $fragment_outputs

# RELEASE PORTS
set release_inputs [get_ports -filter "direction == input" rel_*]
set release_outputs [get_ports -filter "direction == output" rel_*]
set_input_delay {*}$core_clock -max 610 $release_inputs
set_input_delay {*}$core_clock -min 0 $release_inputs
set_output_delay {*}$core_clock -max 610 $release_outputs
set_output_delay {*}$core_clock -min 0 $release_outputs

# LAUNCH PORTS
set launch_inputs [get_ports -filter "direction == input" launch_*]
set launch_outputs [get_ports -filter "direction == output" launch_*]
set_input_delay {*}$core_clock -max 445 $launch_inputs
set_input_delay {*}$core_clock -min 0 $launch_inputs
set_output_delay {*}$core_clock -max 445 $launch_outputs
set_output_delay {*}$core_clock -min 0 $launch_outputs

# RESET
# The reset has no budget of its own. Half the period keeps it timed into the pipeline at the clock entry.
set_input_delay {*}$core_clock -max 555 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# AXI PORTS
# The AXI master runs on axi_clk_out, so these budgets count from that clock at the pin.
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock axi_clk_out -max 1100 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max 1100 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs

# AXI PORT ENABLE
# A core-clock register gates the AXI handshake outputs through a core reset. In the reset it loads only on an edge
# before which core_rst_n, the divider and the reset stage ahead of core_rst_n are all low, so core_rst_n is still
# low after that edge and the divider stays low through the next one. Out of the reset it loads only on an edge at
# which the divider rises. No rising edge of axi_clk_out therefore follows a change of the enable by one core cycle,
# whatever rst_n does, and the path to these outputs has a whole AXI cycle. The four-state reset check asserts
# this rule on the enable.
set axi_ports_enable [get_cells u_clock_reset.axi_ports_enable*]
set axi_handshakes [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
set_multicycle_path 2 -setup -start -from $axi_ports_enable -to $axi_handshakes
set_multicycle_path 1 -hold -start -from $axi_ports_enable -to $axi_handshakes
# The enable reads s_axi_aresetn only in the reset, on an edge before which the divider was low, so the last rising
# edge of axi_clk_out, after which the master may change s_axi_aresetn, lies two core cycles back or more.
set_multicycle_path 2 -setup -end -from [get_ports s_axi_aresetn] -to $axi_ports_enable
set_multicycle_path 1 -hold -end -from [get_ports s_axi_aresetn] -to $axi_ports_enable

# SCAN PORTS
# The tester's 2 ns in shift is a fifth of the scan period, and the same share keeps them timed in functional mode.
set_input_delay {*}$core_clock -max 222.2 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 222.2 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
