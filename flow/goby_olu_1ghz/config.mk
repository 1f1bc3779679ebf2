GRADE_TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# The released top's settings, with the grade's below them.
include $(GRADE_TOP_FLOW_DIR)/../goby_olu/config.mk
