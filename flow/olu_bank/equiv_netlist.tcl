read_db $::env(BANK_EQUIV_SOURCE)

# SCAN OUTPUTS
# The chains are stitched in layout and the RTL ties scan_out low, so the
# outputs come off this copy of the netlist.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 181 "No scan_out port found in $::env(BANK_EQUIV_SOURCE)."
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BANK_EQUIV_OUTPUT)
utl::info FLW 182 "Netlist without its $removed scan outputs written to $::env(BANK_EQUIV_OUTPUT)."
