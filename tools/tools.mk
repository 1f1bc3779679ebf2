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

-include tools/*.inc.mk
