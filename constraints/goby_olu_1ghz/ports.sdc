source constraints/goby_olu/ports.sdc

# GRADE BUDGETS
# The released file gives the reset and the scan ports budgets in shares of 1,111 ps, and these replace them. The
# other ports keep their external delays in ps.
set_input_delay {*}$core_clock -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_clock -max $tester_budget [get_ports scan_in*]
set_output_delay {*}$core_clock -max $tester_budget [get_ports scan_out*]
