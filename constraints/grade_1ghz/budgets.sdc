# CORE CLOCK
set core_period 1000
set core_setup_uncertainty 30
set core_hold_uncertainty 8

# AXI CLOCK
# The core clock divided by two, with the same 3% of setup uncertainty.
set axi_setup_uncertainty 60

# RESET
# Half the period, as in the 900 MHz release.
set reset_budget [expr {0.5 * $core_period}]

# SCAN PORTS IN FUNCTIONAL MODE
# The tester's fifth of the period.
set tester_budget [expr {0.2 * $core_period}]

# SCAN ENABLE IN THE FLOW
# scan_en is left free in the flow's constraints and timed at the core period. Its delay leaves the top the 700 ps
# and the partition the 350 ps that each has in shift, after the core clock's uncertainty.
set top_scan_enable_delay [expr {$core_period - $core_setup_uncertainty - 700}]
set bank_scan_enable_delay [expr {$core_period - $core_setup_uncertainty - 350}]
