# TOP VIEW COMMANDS
# flow/goby_olu_views.mk names the views, their inputs and their check; these are the commands.

TOP_VIEW_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_VIEW_THREADS) FLOW_VARIANT=eco

define TOP_VIEWS_RECIPE
	rm -f $(TOP_VIEW_FILES)
	for corner in $(TOP_VIEW_CORNERS); do \
	  test -s $(BANK_VIEWS)/olu_bank_$$corner.lib || { echo "no partition view $(BANK_VIEWS)/olu_bank_$$corner.lib"; exit 1; }; \
	  $(TOP_VIEW_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=7_view_$$corner \
	    TOP_VIEW_CORNER=$$corner TOP_VIEW_SOURCE=$(abspath $(TOP_VIEW_SOURCE)) TOP_VIEW_DIR=$(abspath $(TOP_VIEW_DIR)) \
	    TOP_VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) TOP_VIEW_BANK_LIB=$(abspath $(BANK_VIEWS))/olu_bank_$$corner.lib \
	    TOP_VIEW_BUMPS=$(abspath $(TOP_FLOW)/bumps.tsv) \
	    > $(TOP_BUILD)/7_view_$$corner.log 2>&1 || { tail -20 $(TOP_BUILD)/7_view_$$corner.log; exit 1; }; \
	  grep -E '^(view|abstract) ' $(TOP_BUILD)/7_view_$$corner.log; \
	done
	for file in $(TOP_VIEW_FILES); do test -s $$file || { echo "no view $$file"; exit 1; }; done
endef

# The layout tool reads an abstract ($(1)) beside the routed top and logs what it
# finds to $(2). The view check judges the log, so a reading that stops is a miss there.
define TOP_VIEWS_LEF_RECIPE
	$(TOP_VIEW_ORFS) run RUN_SCRIPT=$(abspath scripts/view_lef.tcl) RUN_LOG_NAME_STEM=7_view_lef \
	  VIEW_ODB=$(abspath $(TOP_VIEW_SOURCE))/6_final.odb VIEW_LEF=$(abspath $(1)) VIEW_BUMPS=$(abspath $(TOP_FLOW)/bumps.tsv) \
	  > $(2) 2>&1 || echo "the abstract's reading stopped, see $(2)"
endef
