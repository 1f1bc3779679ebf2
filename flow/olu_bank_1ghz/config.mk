GRADE_BANK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# The 900 MHz partition's settings, with the grade's below them.
include $(GRADE_BANK_FLOW_DIR)/../olu_bank/config.mk

# CLOCK TREE
# Power is recovered after the tree's repair on paths with over 100 ps of setup slack.
export POST_CTS_TCL         = $(GRADE_BANK_FLOW_DIR)/post_cts.tcl
export GRADE_RECOVER_MARGIN = 100

# DETAILED ROUTE
export BANK_SETUP_GOAL_PS = 10
