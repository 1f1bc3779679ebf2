# CLOCK WIRE ESTIMATE
# Clock nets route on M4 to M6, and M5 has less than half the resistance of
# the platform's clock default.
set_wire_rc -clock -layer $::env(BANK_CLOCK_LAYER)

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the
# registers. The SRAM clock pins are taken off clk here and joined to the
# register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::bank_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend ::bank_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
if {[llength $::bank_sram_clock_pins] != 5} {
  utl::error FLW 171 "Expected five SRAM clock pins on clk, found [llength $::bank_sram_clock_pins]."
}
utl::info FLW 172 "SRAM clock pins off clk for the tree: [join [lmap pin $::bank_sram_clock_pins {join $pin /}] {, }]."
