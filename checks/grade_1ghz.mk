# 1 GHZ GRADE
# The whole set on the grade's two levels, in the folder of links that gives them the released names. The top
# carries revision 3's RTL and ID.
CHECKS_GRADE_BUILD := $(GRADE_LINKS)
CHECKS_GRADE_DIR   := $(BUILD)/checks_1ghz
CHECKS_GRADE_VARIABLES = BUILD=$(CHECKS_GRADE_BUILD) CHECKS_DIR=$(CHECKS_GRADE_DIR) \
  CHECK_TOP_FINAL=$(CHECKS_GRADE_BUILD)/goby_olu/final/goby_olu.v \
  CHECK_TOP_NETLIST=$(CHECKS_GRADE_BUILD)/goby_olu/final/goby_olu.v \
  CHECK_TOP_DEF=$(CHECKS_GRADE_BUILD)/goby_olu/final/goby_olu.def \
  CHECK_SDC_DIR=constraints/goby_olu_1ghz \
  CHECK_DESIGN=$(GRADE_TOP_DIR)/design.json RESET_XCHECK_DIR=$(CHECKS_GRADE_DIR)/reset CHECK_ID_VALUE=4F4C_0003 \
  $(GRADE_LINKS_GUARD)

# A part of the set can be run with, for example, CHECKS_GRADE_GOALS="checks-chains checks-spares".
CHECKS_GRADE_GOALS ?= checks

.PHONY: checks-grade
checks-grade: grade-links
	$(MAKE) --no-print-directory $(CHECKS_GRADE_GOALS) $(CHECKS_GRADE_VARIABLES)
