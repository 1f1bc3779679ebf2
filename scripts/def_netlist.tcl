set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef [split $::env(CHECK_EXTRA_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

# Physical-only cells have no logic, so the netlist leaves them out.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp5)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
