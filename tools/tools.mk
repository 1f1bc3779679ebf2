# TOOL COMMANDS
# Every other make file reaches the tools through these variables.
SYNTH_TOOL   := gatesyn
PNR_TOOL     := /usr/local/bin/laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck
STA_TOOL     := sta
VIEW_TOOL    := openroad

# ORFS with the place-and-route tool in place of openroad
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_TOOL)

# Revision 3's metal-only ECO and testbench cross-runs stay as they ran for release 1.5 and are not part of
# the build.
-include $(filter-out tools/goby_olu_r3.inc.mk tools/r3_cross.inc.mk,$(wildcard tools/*.inc.mk))
