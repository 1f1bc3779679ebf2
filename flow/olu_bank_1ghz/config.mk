GRADE_BANK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# The released partition's settings, with the grade's below them.
include $(GRADE_BANK_FLOW_DIR)/../olu_bank/config.mk

# FLOORPLAN
# Release 1.4's core of 1,220 sites by 366 rows (65.880 x 98.820 um), so that the outline and pins are the
# released ones. The grade's cells and macros fill it to 48.9% before the scan swap.
export FOOTPRINT_TCL   = $(GRADE_BANK_FLOW_DIR)/outline.tcl
export BANK_CORE_ROWS  = 366
export BANK_CORE_SITES = 1220

# CLOCK TREE
# Power is recovered after the tree's repair on paths with over 100 ps of setup slack.
export POST_CTS_TCL         = $(GRADE_BANK_FLOW_DIR)/post_cts.tcl
export GRADE_RECOVER_MARGIN = 100
