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

# ROUTED TOP
read_verilog $::env(R3_NETLIST)
link_design goby_olu
read_spef $::env(R3_SPEF)
set ::clock_tree_built 1
read_sdc constraints/goby_olu/$mode.sdc
set_propagated_clock [all_clocks]

set out [open $::env(R3_OUT) w]
puts $out "kind\tname\tcheck\tslack_ps\tstart\tend"

# EVERY PATH INTO THE CHANGED DATA PINS
# The worst path from each startpoint, so that core-clock and AXI sources show apart.
foreach pin $::env(R3_ENDPOINTS) {
  foreach delay {max min} {
    set worst [dict create]
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 400 \
                    -endpoint_path_count 400 -unique_paths_to_endpoint] {
      set start [get_full_name [get_property $path startpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $start] || $slack < [dict get $worst $start]} {
        dict set worst $start $slack
      }
    }
    if {[dict size $worst] == 0} {
      puts "ERROR: no $delay path ends at $pin"
      exit 1
    }
    dict for {start slack} $worst {
      puts $out [format "endpoint\t%s\t%s\t%.1f\t%s\t%s" $pin [expr {$delay eq "max" ? "setup" : "hold"}] $slack $start $pin]
    }
  }
}

# NETS THAT GAIN A LOAD
# The worst path through each net's driver, in both checks.
foreach net $::env(R3_NETS) {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ERROR: net $net has [llength $driver] drivers"
    exit 1
  }
  foreach delay {max min} {
    set path [find_timing_paths -through $driver -path_delay $delay -group_path_count 1]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[llength $path] == 0} {
      puts $out [format "net\t%s\t%s\tunconstrained\t-\t-" $net $check]
      continue
    }
    set path [lindex $path 0]
    puts $out [format "net\t%s\t%s\t%.1f\t%s\t%s" $net $check [get_property $path slack] \
                 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
puts "eco timing: $mode $corner written"
exit 0
