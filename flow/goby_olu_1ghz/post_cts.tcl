source [file join [file dirname [info script]] .. goby_olu post_cts.tcl]

# POWER RECOVERY
# The grade's power may rise only with the clock, so drive strength is given back where a path keeps more slack
# than a metal-only fix through an x1 spare needs.
repair_timing -recover_power 100 -setup_margin $::env(GRADE_RECOVER_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_mode_slack 4_cts_recovered
