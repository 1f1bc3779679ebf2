# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, some four thousand pins, and
# the bank has 350 ps for it in shift, of which the SE setup of a scan flop
# takes some 60 to 80 ps at the slow corner. Repair builds such a tree for slew
# and timing-driven placement pads it further, so after placement the repair
# buffers on scan_en are taken out and a tree is built by place, in which
# each level drives compact clusters of the level below.
source $::env(BANK_FLOW_DIR)/clusters.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set repeater_pattern {^(BUF|INV|CKINV|HB)}

# REPAIR BUFFERS ON SCAN_EN
set scan_enable_net [[$block findBTerm scan_en] getNet]
set repeaters {}
set sinks {}
set queue [list [list $scan_enable_net 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp $repeater_pattern $master_name] && ![$inst isDoNotTouch]} {
      lappend repeaters $inst
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output $term
        }
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}]]
      }
    } else {
      if {$inverted} {
        utl::error FLW 161 "[$inst getName]/[[$iterm getMTerm] getName] ($master_name) reads scan_en inverted, which a tree of buffers cannot serve."
      }
      lappend sinks $iterm
    }
  }
}
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        $load disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $sinks {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $scan_enable_net
  }
}

# LEVELS
# Fan-out and buffer of each level, from the pins up. The buffers are SLVT,
# which is open to logic, because every picosecond here comes off the setup of
# SE. The clock gates are clocked some 100 ps ahead of the registers, so their
# SE pins get a tree of their own, one level shallower. A single root at the
# centre drives what is left of both.
proc build_levels {block db loads levels prefix} {
  set counts {}
  foreach level $levels {
    lassign $level size master name
    if {[llength $loads] <= $size} {
      break
    }
    set loads [drive_clusters $block $db [cluster_loads $loads $size] $master scan_en_$prefix$name]
    lappend counts "[llength $loads] $name"
  }
  return [list $loads $counts]
}

set gate_loads {}
set flop_loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_loads [list $iterm $x $y]
  } else {
    lappend flop_loads [list $iterm $x $y]
  }
}
set pin_count [expr {[llength $gate_loads] + [llength $flop_loads]}]
lassign [build_levels $block $db $flop_loads {
  {12 BUFx6f_ASAP7_75t_SL  leaf}
  {8  BUFx12f_ASAP7_75t_SL trunk}
  {6  BUFx16f_ASAP7_75t_SL branch}
} {}] flop_tops flop_counts
lassign [build_levels $block $db $gate_loads {
  {12 BUFx6f_ASAP7_75t_SL  leaf}
  {8  BUFx12f_ASAP7_75t_SL trunk}
} gate_] gate_tops gate_counts
set root_input [lindex [drive_clusters $block $db [list [concat $flop_tops $gate_tops]] BUFx16f_ASAP7_75t_SL scan_en_root] 0]
[lindex $root_input 0] connect $scan_enable_net
global_connect

utl::info FLW 163 "scan_en tree over $pin_count pins: [llength $repeaters] repair buffers removed; registers [join $flop_counts {, }]; clock gates [join $gate_counts {, }]; one root."
