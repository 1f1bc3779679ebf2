# TOP VIEWS
# The abstract and the functional timing views of the routed top, for the chip.
TOP_VIEW_DIR       = $(TOP_BUILD)/views
TOP_VIEW_SOURCE    = $(TOP_ECO_RESULTS)
TOP_VIEW_SDC       := constraints/goby_olu/view.sdc
TOP_VIEW_CORNERS   := fast typical slow
TOP_VIEW_THREADS   := 4
TOP_VIEW_FILES     = $(TOP_VIEW_DIR)/goby_olu.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/goby_olu_$(corner).lib)

TOP_VIEWS_INPUTS = $(TOP_STAMPS)/final $(TOP_FLOW)/views.tcl $(TOP_FLOW)/bumps.tsv $(TOP_VIEW_SDC) \
  constraints/goby_olu/clocks.sdc constraints/common/environment.sdc \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(BANK_VIEWS)/olu_bank_$(corner).lib) tools/goby_olu_views.inc.mk

# The stamp alone would keep views that were deleted, so a missing view clears it.
.PHONY: top-views top-views-run
top-views: top-final
	@for file in $(TOP_VIEW_FILES); do test -s $$file || rm -f $(TOP_STAMPS)/views; done
	$(call top_stage,views,$(TOP_VIEWS_INPUTS))

top-views-run:
	$(TOP_VIEWS_RECIPE)

# CHECK OF THE VIEWS
# The abstract is read back by the layout tool and compared with the routed top. Each
# timing view is read by sta and timed as a macro in a wrapper against the routed top,
# whose partitions are their own views, with the same port budgets, at every corner. Like
# the other checks it reads only what the stages wrote, and fails while any of it is missing.
TOP_VIEW_CHECK_DIR  = $(TOP_BUILD)/views_check
TOP_VIEW_BROKEN_DIR = $(TOP_VIEW_CHECK_DIR)/broken
TOP_VIEW_CHECK_ARGS = --netlist $(TOP_VIEW_SOURCE)/6_final.v --spef $(TOP_VIEW_SOURCE)/6_final.spef \
  --bank-views $(BANK_VIEWS) --jobs $(TOP_VIEW_THREADS)

.PHONY: top-views-check top-views-check-broken
top-views-check:
	@mkdir -p $(TOP_VIEW_CHECK_DIR)
	$(call TOP_VIEWS_LEF_RECIPE,$(TOP_VIEW_DIR)/goby_olu.lef,$(TOP_VIEW_CHECK_DIR)/lef.log)
	set -o pipefail; python3 scripts/view_check.py --views $(TOP_VIEW_DIR) --lef-log $(TOP_VIEW_CHECK_DIR)/lef.log \
	  $(TOP_VIEW_CHECK_ARGS) --work $(TOP_VIEW_CHECK_DIR)/sta | tee $(TOP_VIEW_CHECK_DIR)/check.log

# A copy of the views with the slow setup arc of frag_valid[0] 40 ps shorter, the slow
# late insertion delay 30 ps longer and the clk pin 1 um off its place. The check must
# fail on all three.
top-views-check-broken:
	rm -rf $(TOP_VIEW_BROKEN_DIR) && mkdir -p $(TOP_VIEW_BROKEN_DIR)
	cp $(TOP_VIEW_DIR)/goby_olu_fast.lib $(TOP_VIEW_DIR)/goby_olu_typical.lib $(TOP_VIEW_BROKEN_DIR)/
	python3 scripts/view_break.py $(TOP_VIEW_DIR)/goby_olu_slow.lib $(TOP_VIEW_BROKEN_DIR)/goby_olu_slow.lib \
	  --pin 'frag_valid[0]' --timing-type setup_rising --shift-ps -40 \
	  --lef $(TOP_VIEW_DIR)/goby_olu.lef $(TOP_VIEW_BROKEN_DIR)/goby_olu.lef --lef-pin clk --move-um 1
	python3 scripts/view_break.py $(TOP_VIEW_BROKEN_DIR)/goby_olu_slow.lib $(TOP_VIEW_BROKEN_DIR)/goby_olu_slow.lib \
	  --pin clk --timing-type max_clock_tree_path --shift-ps 30
	$(call TOP_VIEWS_LEF_RECIPE,$(TOP_VIEW_BROKEN_DIR)/goby_olu.lef,$(TOP_VIEW_BROKEN_DIR)/lef.log)
	set -o pipefail; ! python3 scripts/view_check.py --views $(TOP_VIEW_BROKEN_DIR) --lef-log $(TOP_VIEW_BROKEN_DIR)/lef.log \
	  $(TOP_VIEW_CHECK_ARGS) --work $(TOP_VIEW_BROKEN_DIR)/sta | tee $(TOP_VIEW_BROKEN_DIR)/check.log
	grep -F 'frag_valid[0] setup' $(TOP_VIEW_BROKEN_DIR)/check.log
	grep -F 'abstract: clk has' $(TOP_VIEW_BROKEN_DIR)/check.log
	grep -F 'SS insertion delay, rise late' $(TOP_VIEW_BROKEN_DIR)/check.log
