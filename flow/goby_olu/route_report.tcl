set ::clock_report_stage 5_1_grt
source [file join [file dirname [info script]] clock_report.tcl]
