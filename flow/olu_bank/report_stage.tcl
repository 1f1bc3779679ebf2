# CLOCK AND SLACK BY CORNER
# Each figure is read at one corner at a time. The bank has no generated
# clock, so the two corners loaded in one session do not mix latencies.
set stage $::env(BANK_STAGE)
set text ""
foreach corner $::env(CORNERS) {
  append text "CORNER $corner\n"
  foreach command [list \
    [list report_clock_latency -scenes $corner -digits 1] \
    [list report_clock_skew -setup -scenes $corner -digits 1] \
    [list report_clock_skew -hold -scenes $corner -digits 1] \
    [list report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1] \
    [list report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1]] {
    sta::with_output_to_variable part $command
    append text $part "\n"
  }
}

# WHOLE DESIGN
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_design_area}
} {
  sta::with_output_to_variable part $command
  append text "$command\n$part\n"
}

set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr buffers
  }
}
append text "hold buffers: $buffers\n"

file mkdir $::env(BANK_BUILD)/reports
set handle [open $::env(BANK_BUILD)/reports/$stage.rpt w]
puts $handle $text
close $handle
puts $text
