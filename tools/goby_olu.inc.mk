# TOP TOOL COMMANDS
# flow/goby_olu.mk names the stages and their inputs; these are the commands.

# Settings of the layout tool's own, read by the top's place and repair hooks.
# Hold repair pads only the ends that miss the margin; by default it also pads
# ends that meet it narrowly, which took about 2,400 buffers on the top.
export TOP_PNR_SETTINGS := $(abspath tools/goby_olu_pnr.tcl)
export TOP_HOLD_REPAIR_ARGS := -hold_missed_only

define TOP_SYNTH_RECIPE
	$(SYNTH_TOOL) tools/synth.tcl top=goby_olu out=$(TOP_BUILD)/synth \
	  libdir=$(TOP_LIB_DIR) threads=$(TOP_THREADS) \
	  files="$(TOP_RTL)" sdc=$(TOP_SDC) sdc_dir="/opt/signoff constraints" \
	  blackbox=olu_bank macros="$(BANK_LIB)" reset="rst_n s_axi_aresetn" \
	  > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	cat $(TOP_BUILD)/synth/goby_olu.cells.rpt
endef

define TOP_CTS_RECIPE
	$(TOP_ORFS) do-cts > $(TOP_BUILD)/4_cts.log 2>&1 || { tail -30 $(TOP_BUILD)/4_cts.log; exit 1; }
	grep -E '^\[INFO FLW-02|^CLOCK|^SLACK' $(TOP_BUILD)/4_cts.log
endef

define TOP_GRT_RECIPE
	$(TOP_ORFS) do-5_1_grt > $(TOP_BUILD)/5_1_grt.log 2>&1 || { tail -30 $(TOP_BUILD)/5_1_grt.log; exit 1; }
	grep -E 'GRT-0096|[Oo]verflow|^CLOCK|^SLACK|hold buffers|RSZ-00(46|32)' $(TOP_BUILD)/5_1_grt.log | tail -24
endef

define TOP_ROUTE_RECIPE
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_BUILD)/5_route.log 2>&1 || { tail -30 $(TOP_BUILD)/5_route.log; exit 1; }
	grep -E 'Number of violations|DRT-0199|Total wire length' $(TOP_BUILD)/5_route.log | tail -6
endef

define TOP_ECO_RECIPE
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(TOP_FLOW)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  TOP_ECO_SOURCE=$(abspath $(TOP_RESULTS)/5_route.odb) \
	  > $(TOP_BUILD)/5_4_eco.log 2>&1 || { tail -30 $(TOP_BUILD)/5_4_eco.log; exit 1; }
	grep -E '^eco|DRT-0199|Number of violations' $(TOP_BUILD)/5_4_eco.log | tail -24
endef

define TOP_FINAL_RECIPE
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(TOP_BUILD)/6_final.log 2>&1 || { tail -30 $(TOP_BUILD)/6_final.log; exit 1; }
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds > $(TOP_BUILD)/6_gds.log 2>&1 || { tail -30 $(TOP_BUILD)/6_gds.log; exit 1; }
endef
