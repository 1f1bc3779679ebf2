set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(GRADE_LEVEL)
set corner $::env(GRADE_CORNER)
set out [file normalize $::env(GRADE_OUT)]
set run $root/build/signoff/$level
suppress_msg 1212

# LIBRARIES
# The sequential cells come from the sign-off run's own copy of the kit's file, as sign-off reads them.
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT SLVT} {
  read_liberty $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $run/liberty$kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeram_256x64.lib
set role [dict get {SS slow FF fast} $corner]
if {$level ne "olu_bank"} {
  read_liberty $root/build/olu_bank/views/olu_bank_$role.lib
}

# NETLIST AND PARASITICS
read_verilog $run/layout/final.v
link_design [expr {$level eq "olu_bank" ? "olu_bank" : "goby_olu"}]
proc load_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
set spef $run/parasitics/$corner.spef
load_parasitics $spef

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, from which the SDC helper leaves out the
# block masters that it finds in the layout database. sta holds no database, so this stand-in names them.
set block_masters {fakeram_256x64 fakeregfile_128x64 olu_bank}
namespace eval ::ord { proc get_db {} { return ::block_db } }
proc ::block_db {method} { return ::block_lib }
proc ::block_lib {method} {
  lmap name $::block_masters { interp alias {} ::block_master_$name {} ::block_master $name }
}
proc ::block_master {name method} { dict get [dict create isBlock 1 getName $name] $method }

set ::clock_tree_built 1
cd $root
foreach sdc $::env(GRADE_SDC) { source $sdc }
file mkdir $out
cd $out
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# An SDC that asked for an arrival leaves each net's reduced model behind, so the parasitics are read again.
load_parasitics $spef

# ANNOTATION
# Drivers without parasitics are accepted only where nothing loads them (spares, tie cells, unused outputs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set bare 0
set loaded {}
foreach line [split $text \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} continue
  incr bare
  set net [$pin net]
  if {$net in {NULL {}}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded [string trim $line] }
}
if {[llength $loaded]} { error "loaded drivers without parasitics: $loaded" }
puts "GRADE unannotated drivers $bare, none of them loaded"

# ENDPOINTS
proc kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [lindex [split [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] /] end]
  switch -glob $cell {
    ICG* { return [expr {[get_property $pin lib_pin_name] in {ENA SE} ? "gate" : "register"}] }
    fake* { return sram }
    olu_bank { return partition }
  }
  return register
}
# Each endpoint is grouped by its own worst path. Partition pins count as registers, because the partition
# registers every port.
proc group {start end} {
  set first [kind $start]
  switch [kind $end] {
    port { return [expr {$first eq "port" ? "port_to_port" : "register_to_port"}] }
    gate { return clock_gate }
    sram { return sram }
  }
  expr {$first eq "port" ? "port_to_register" : "register_to_register"}
}
proc name {object} { if {$object ni {NULL {}}} { get_full_name $object } }
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

set table [open endpoints.tsv w]
set limits {max 10 min 5}
set groups {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set start [get_property $end startpoint]
    set label [group $start [$end pin]]
    set slack [ps [$end slack]]
    set route [list [name $start] [name [$end pin]]]
    puts $table [join [list $side [$end check_role] $slack $label {*}$route \
      [name [get_property $end startpoint_clock]] [name [$end target_clk]]] \t]
    set key [list $side $label]
    if {![dict exists $groups $key]} { dict set groups $key [dict create count 0 negative 0 short 0 worst $slack path $route] }
    dict with groups $key {
      incr count
      if {$slack < 0} { incr negative }
      if {$slack < [dict get $limits $side]} { incr short }
      if {$slack < $worst} { set worst $slack; set path $route }
    }
  }
  puts "GRADE worst $side [ps [sta::worst_slack_cmd $side]]"
}
close $table

# GROUPS
# Setup endpoints short of +10 ps and hold endpoints short of +5 ps count as short.
set table [open groups.tsv w]
puts $table [join {side group endpoints negative short worst startpoint endpoint} \t]
dict for {key values} $groups {
  dict with values { puts $table [join [concat $key $count $negative $short $worst $path] \t] }
}
close $table

# PERIOD, PULSE WIDTH AND SKEW
set table [open checks.rpt w]
foreach check {min_period min_pulse_width max_skew} {
  sta::redirect_string_begin
  report_check_types -$check -digits 2
  report_check_types -$check -violators -digits 2
  puts $table [sta::redirect_string_end]
}
close $table

# PORT SKEW
# Port registers are those behind an input and ahead of an output, through enabled arcs. Each register's arrival
# is midway between early and late, as in the port budgets. A register whose output becomes a clock is no sink
# of the tree and stays out.
set clock_sources {}
foreach clock [all_clocks] { foreach pin [$clock sources] { dict set clock_sources [name $pin] $pin } }
set dividers {}
foreach pin [get_fanin -to [dict values $clock_sources] -flat -startpoints_only -trace_arcs all] {
  if {![get_property $pin is_port]} { dict set dividers [name [get_cells -of_objects $pin]] 1 }
}
set inputs [lmap port [all_inputs] { if {[dict exists $clock_sources [name $port]]} continue; set port }]
set port_cells {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
               [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]] {
  if {![get_property $pin is_port]} { dict set port_cells [name [get_cells -of_objects $pin]] 1 }
}
set table [open port_skew.tsv w]
puts $table [join {clock registers port_registers mean earliest latest spread deviation register} \t]
dict for {clock pins} [::clock_arrival::latencies $block_masters] {
  set all {}
  set ports {}
  dict for {pin corners} $pins {
    set cell [name [$pin instance]]
    if {[dict exists $dividers $cell]} continue
    set arrival [expr {[lindex $corners 1] * 1e12}]
    lappend all $arrival
    if {[dict exists $port_cells $cell]} { lappend ports [list $arrival [name $pin]] }
  }
  if {![llength $ports]} continue
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set ports [lsort -real -index 0 $ports]
  set far [lindex [lsort -real -decreasing -index 0 [lmap entry $ports { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0]
  set earliest [lindex $ports 0 0]
  set latest [lindex $ports end 0]
  puts $table [join [list $clock [llength $all] [llength $ports] [format %.2f $mean] [format %.2f $earliest] \
    [format %.2f $latest] [format %.2f [expr {$latest - $earliest}]] [format %.2f [lindex $far 0]] [lindex $far 1]] \t]
}
close $table
puts "GRADE done $level $corner"
