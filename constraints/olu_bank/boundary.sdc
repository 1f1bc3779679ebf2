source constraints/common/environment.sdc

# SRAM DERATE
# Both SRAMs have a typical view only, so they take a 10% derate in place of the 5% of the cells.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PIPELINE PORTS
# Every port is registered on both sides, and the top gets 65% of the period.
source /opt/signoff/sdc.tcl
set bank_clock [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set outside [expr {0.65 * $period}]
set pipeline_inputs [get_ports {rst_n lookup_valid lookup_data* lookup_set* release_valid release_data* release_set* wake_credit}]
set pipeline_outputs [get_ports {lookup_credit wake_valid wake_data* stat_*}]
set_input_delay {*}$bank_clock -max $outside $pipeline_inputs
set_input_delay {*}$bank_clock -min 0 $pipeline_inputs
set_output_delay {*}$bank_clock -max $outside $pipeline_outputs
set_output_delay {*}$bank_clock -min 0 $pipeline_outputs

# SCAN PORTS
# The tester's 2 ns in shift is a fifth of the scan period, and the same share keeps them timed in functional mode.
set tester [expr {0.2 * $period}]
set_input_delay {*}$bank_clock -max $tester [get_ports scan_in*]
set_input_delay {*}$bank_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$bank_clock -max $tester [get_ports scan_out*]
set_output_delay {*}$bank_clock -min 0 [get_ports scan_out*]
