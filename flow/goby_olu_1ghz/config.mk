GRADE_TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# The released top's settings, with the grade's below them.
include $(GRADE_TOP_FLOW_DIR)/../goby_olu/config.mk

# SETUP MARGIN
# The released top aims its repairs at +50 ps, its own goal then. The grade's goal is +10 ps, and the flow read
# setup 10 to 20 ps worse than sign-off, so the repairs aim at +25 ps and add no buffers for slack beyond it.
export SETUP_SLACK_MARGIN = 25
