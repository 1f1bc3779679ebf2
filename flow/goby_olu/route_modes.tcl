source [file join [file dirname [info script]] scan_modes.tcl]

# The stage's repair after global routing sees the scan modes too.
set ::clock_tree_built 1
read_scan_modes
