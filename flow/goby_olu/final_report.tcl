set ::clock_report_stage 6_final
source [file join [file dirname [info script]] clock_report.tcl]
