source [file join [file dirname [info script]] geometry.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP CELL GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# BUMP MESH
# The M8 and M9 straps each cover half of their layer, because narrow straps drop
# about 4% over a partition between two bumps of one rail.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.656 -pitch 6.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 0.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 0.8

# VIAS
# Default via arrays on V6 and V8 break the spacing rules, hence the cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION SUPPLY PINS
# The halo keeps the top's M5 straps clear of the partitions' M5 signal pins.
define_pdn_grid -name partitions -macro -cells olu_bank -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
