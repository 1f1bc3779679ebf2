set corner $::env(R3_CORNER)
set mode $::env(R3_MODE)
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
read_liberty $::env(R3_BANK_LIB)

# ROUTED TOP OF THE REVISION
read_verilog $::env(R3_NETLIST)
link_design goby_olu
read_spef $::env(R3_SPEF)
set ::clock_tree_built 1
read_sdc constraints/goby_olu/$mode.sdc
set_propagated_clock [all_clocks]

# DELAY OF EACH NEW CONNECTION
# On the worst setup path through each rewired input pin: the wire's delay to the pin and
# the spare gate's own delay behind it.
set out [open $::env(R3_OUT) w]
puts $out "instance\tpin\tnet\twire_ps\tgate_ps\tslack_ps"
set handle [open $::env(R3_REWIRED)]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] instance pin net
  set load [get_pins -quiet $instance/$pin]
  if {[llength $load] == 0} {
    puts "ERROR: no pin $instance/$pin"
    exit 1
  }
  # Outputs and the tie-high inputs carry no path of their own.
  if {[get_property $load direction] ne "input" || [string match spare_*_hi $net]} {
    continue
  }
  sta::redirect_string_begin
  report_checks -through $load -path_delay max -digits 1 -format full -fields {input_pin}
  set text [sta::redirect_string_end]
  if {[info exists ::env(R3_DEBUG)]} { puts $text }
  set wire ""
  set gate ""
  set slack ""
  foreach row [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $row -> increment time where]} {
      if {$where eq "$instance/$pin"} {
        set wire $increment
      } elseif {$wire ne "" && $gate eq "" && [string match "$instance/*" $where]} {
        set gate $increment
      }
    }
    regexp {^\s*(-?[\d.]+)\s+slack} $row -> slack
  }
  if {$wire eq "" || $gate eq "" || $slack eq ""} {
    puts "ERROR: no timed path through $instance/$pin in $mode at $corner"
    exit 1
  }
  puts $out "$instance\t$pin\t$net\t$wire\t$gate\t$slack"
}
close $handle
close $out
puts "eco connections: $mode $corner written"
exit 0
