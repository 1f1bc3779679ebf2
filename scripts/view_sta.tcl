set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set mode $::env(VIEW_MODE)
set tag [dict get {slow SS fast FF typical TT} $corner]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
foreach vt {RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $library/asap7sc7p5t_$name
  }
}

# ROUTED TOP
# The partitions are their timing views, and the top's own wires come from its SPEF.
if {$side eq "flat"} {
  read_liberty $::env(VIEW_BANK_LIB)
  read_verilog $::env(VIEW_NETLIST)
  link_design goby_olu
  read_spef $::env(VIEW_SPEF)
  read_sdc constraints/goby_olu/$mode.sdc

  # The view relates every AXI input arc to clk, so the macro side gives all of them the
  # AXI uncertainty. The flat side gets the same rule, because the core-clock port enable
  # also captures s_axi_aresetn and would otherwise read 33.3 ps less uncertainty than its arc.
  if {$mode eq "func"} {
    set_clock_uncertainty -setup 66.6 -from [get_clocks axi_clk_out] -to [get_clocks clk]
  }
}

# BLOCK AS A MACRO
# The wrapper's ports carry the top's names, so the block's own budgets, loads and
# drivers apply unchanged. Only the clocks differ: axi_clk_out is generated at the
# macro's pin, as the chip must define it.
if {$side eq "macro"} {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design goby_olu_macro
  foreach port [get_ports *] {
    if {[llength [get_pins -quiet u_block/[get_full_name $port]]] == 0} {
      puts "MISSING [get_full_name $port]"
    }
  }

  # The clocks repeat the numbers of clocks.sdc, where a change shows here as a gap in every port group.
  set_case_analysis 0 [get_ports {scan_en scan_mode scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
  create_clock -name clk -period 1111 [get_ports clk]
  set_clock_uncertainty -setup 33.3 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  create_generated_clock -name axi_clk_out -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins u_block/axi_clk_out]
  set_clock_uncertainty -setup 66.6 [get_clocks axi_clk_out]
  set_clock_uncertainty -hold 8 [get_clocks axi_clk_out]
  # Inside, the AXI inputs are captured on the divided clock, which carries the AXI uncertainty.
  set_clock_uncertainty -setup 66.6 -from [get_clocks axi_clk_out] -to [get_clocks clk]

  source constraints/common/drivers.sdc
  source constraints/common/environment.sdc
  source constraints/goby_olu/ports.sdc

  # AXI CYCLE
  # The view relates every AXI arc to clk, whose edges come twice an AXI cycle. Inside,
  # the AXI registers run on every second edge and the port enable has a multicycle
  # path, so each AXI port has a whole AXI cycle.
  set axi_inputs [get_pins -filter "direction == input" u_block/s_axi_*]
  set axi_outputs [get_pins -filter "direction == output" u_block/s_axi_*]
  set_multicycle_path 2 -setup -end -from [get_clocks axi_clk_out] -through $axi_inputs
  set_multicycle_path 1 -hold -end -from [get_clocks axi_clk_out] -through $axi_inputs
  set_multicycle_path 2 -setup -start -through $axi_outputs -to [get_clocks axi_clk_out]
  set_multicycle_path 1 -hold -start -through $axi_outputs -to [get_clocks axi_clk_out]
}
set_propagated_clock [all_clocks]

# INSERTION DELAY
# Down to every register, those inside the partitions or the block included. A view
# carries the latency without on-chip variation, and the chip applies its own derates
# to it, so the sides are compared without the derates. The derated figure comes first.
proc report_insertion { label } {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      continue
    }
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock [get_name $clock] -digits 3]
    foreach line [split $text "\n"] {
      if {[regexp {^(rise|fall) -> } $line -> edge]} {
        continue
      }
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
        puts "$label [get_name $clock] $edge $early $late"
      }
    }
  }
}
report_insertion INSERTION_DERATED
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
report_insertion INSERTION
source constraints/common/environment.sdc
if {$mode ne "func"} {
  puts "VIEW CHECK DONE"
  exit
}

# PORTS
# Slack at every port, with and without common clock path credit, which a view cannot carry.
foreach crpr {1 0} {
  set ::sta_crpr_enabled $crpr
  foreach port [get_ports *] {
    set name [get_full_name $port]
    puts "PORT $crpr $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  }
}

# FAR ENDS
# The pin where each port's worst setup path ends or starts inside, to count the paths
# that the partitions' own views close.
if {$side eq "flat"} {
  foreach port [get_ports -filter "direction == input" *] {
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$path ne ""} {
      puts "FAR [get_full_name $port] [get_full_name [get_property $path endpoint]]"
    }
  }
  foreach port [get_ports -filter "direction == output" *] {
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path ne ""} {
      puts "FAR [get_full_name $port] [get_full_name [get_property $path startpoint]]"
    }
  }
}

# INPUT LOADS
# An input that nothing reads inside has no arcs in the view.
set scene [sta::cmd_scene]
foreach port [get_ports -filter "direction == input" *] {
  set net [get_nets [get_full_name $port]]
  puts "LOAD [get_full_name $port] [expr {[$net capacitance $scene max] * 1e15}]"
  if {$side eq "flat" && [llength [get_pins -quiet -of_objects $net]] == 0} {
    puts "UNREAD [get_full_name $port]"
  }
}
puts "VIEW CHECK DONE"
