report_mode_slack 5_1_grt

set ::clock_report_stage 5_1_grt
source [file join [file dirname [info script]] clock_report.tcl]
