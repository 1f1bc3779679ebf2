set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set task $::env(FLAT_TASK)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]

# LIBRARIES
foreach vt {RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $library/asap7sc7p5t_$name
  }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeregfile_128x64.lib

# NETLISTS AND PARASITICS
if {$::env(FLAT_BLOCK_NETLIST) ne ""} {
  read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}
puts "FLAT extraction $::env(FLAT_EXTRACTION) top $::env(FLAT_TOP_SPEF) partition $::env(FLAT_BLOCK_SPEF)"
report_parasitic_annotation

# CONSTRAINTS
# The constraints count port budgets from the built tree's mean arrival, which
# they measure only once this flag is set.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
# The SRAMs have a typical view only and take a 10% derate, as in the partition's own constraints.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_propagated_clock [all_clocks]

# TIMING
if {$task eq "timing"} {
  puts "FLAT mode $mode corner $corner"
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2

  # Register to register only, which leaves out the port budgets. It is the
  # worst of the 100 worst endpoints of each group that starts and ends on a register.
  foreach delay {max min} {
    set worst INF
    set where ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
        set where "[get_full_name $start] to [get_full_name $end]"
      }
    }
    puts "registers slack $delay $worst"
    puts "registers worst $delay $where"
  }

  # Worst path over all groups
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst ne ""} {
      puts "worst path $delay [get_full_name [get_property $worst startpoint]]\
        [get_full_name [get_property $worst endpoint]]"
    }
  }

  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  report_checks -path_delay max -digits 2
  report_checks -path_delay min -digits 2
  exit 0
}

# CLOCK ARRIVALS
# One line a register clock pin and clock: the early and late arrival of the
# clock's rising edge, which include its waveform offset. The pin properties
# would also count data that reaches the clock network through a clock mux
# select, so the arrivals are read from the clock's own tag in report_arrival.
puts "FLAT mode $mode corner $corner"
report_clock_properties

# Registers that make a generated clock, such as the AXI divider, are no sinks of the tree.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
      puts "GENERATOR [get_full_name $pin] [get_name $clock]"
    }
  }
}

# Spare cells are listed by name, and the measurement sets their registers aside.
set spare_cells [get_cells -hierarchical -quiet spare_*]
foreach cell $spare_cells {
  puts "SPARE [get_full_name $cell] [get_property $cell ref_name]"
}
puts "SPARES [llength $spare_cells]"

foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    puts "ARRIVAL [get_full_name $pin] $cell - - -"
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach clock $clocks {
    set early -
    set late -
    regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late
    puts "ARRIVAL [get_full_name $pin] $cell $clock $early $late"
  }
}
exit 0
