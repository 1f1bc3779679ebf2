source [file join [file dirname [info script]] clock_nets.tcl]

# CLOCK GROUPS
# Latest arrivals are the slow corner's with late derates and earliest the fast
# corner's with early derates. Partition pins count with the partition's own tree
# at each corner.
set block [ord::get_db_block]
set report_name $::env(REPORTS_DIR)/${::clock_report_stage}_clock_groups.rpt
set report [open $report_name w]
puts $report [format "%-6s %-6s %7s %9s %9s %9s %9s %9s %9s" group corner sinks first_ps last_ps skew_ps \
  parts_ps regs_first regs_last]
set taps [clock_taps $block]
set all_late {}
set all_early {}
for { set group 0 } { $group < 4 } { incr group } {
  set late {}
  set early {}
  set register_late {}
  set register_early {}
  set partition_late {}
  set partition_early {}
  foreach tap $taps {
    lassign $tap name kind tap_group
    if { $tap_group != $group || $kind eq "divider" } {
      continue
    }
    foreach iterm [clock_sinks [[[$block findInst $name] findITerm Y] getNet]] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slow [get_property $pin arrival_max_rise]
      set fast [get_property $pin arrival_min_rise]
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend partition_late $slow
        lappend partition_early $fast
        set slow [expr { $slow + $::env(TOP_BANK_CLOCK_LATENCY_PS) }]
        set fast [expr { $fast + $::env(TOP_BANK_CLOCK_LATENCY_FAST_PS) }]
      } else {
        lappend register_late $slow
        lappend register_early $fast
      }
      lappend late $slow
      lappend early $fast
    }
  }
  lappend all_late {*}$late
  lappend all_early {*}$early
  foreach { corner values parts registers } [list slow $late $partition_late $register_late \
      fast $early $partition_early $register_early] {
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    set parts_text [expr { [llength $parts] ? [format %.1f [tcl::mathfunc::max {*}$parts]] : "-" }]
    set regs_first [expr { [llength $registers] ? [format %.1f [tcl::mathfunc::min {*}$registers]] : "-" }]
    set regs_last [expr { [llength $registers] ? [format %.1f [tcl::mathfunc::max {*}$registers]] : "-" }]
    set line [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9s %9s %9s" $group $corner [llength $values] $first $last \
      [expr { $last - $first }] $parts_text $regs_first $regs_last]
    puts $report $line
    puts "CLOCK $line"
  }
}
foreach { corner values } [list slow $all_late fast $all_early] {
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  set line [format "%-6s %-6s %7d %9.1f %9.1f %9.1f" all $corner [llength $values] $first $last [expr { $last - $first }]]
  puts $report $line
  puts "CLOCK $line"
}
close $report

# SLACK BY CORNER
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
} {
  sta::with_output_to_variable text $command
  puts "SLACK $command: [string trim $text]"
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/${::clock_report_stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/${::clock_report_stage}_hold.rpt
