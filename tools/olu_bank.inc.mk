# BANK TOOL COMMANDS
# flow/olu_bank.mk names the stages and their inputs, and these are their commands.

BANK_ORFS = $(ORFS_MAKE) \
  DESIGN_CONFIG=$(abspath flow/olu_bank/config.mk) \
  WORK_HOME=$(abspath $(BANK_DIR)/orfs) \
  BANK_BUILD=$(abspath $(BANK_DIR)) \
  BANK_SDC=$(abspath $(BANK_SDC)) \
  NUM_CORES=$(BANK_THREADS) \
  DONT_USE_CELLS='$(BANK_DONT_USE)'

define bank-synth-recipe
	$(SYNTH_TOOL) tools/synth.tcl top=olu_bank out=$(BANK_DIR)/synth \
	  libdir=$(BANK_LIB_DIR) threads=$(BANK_THREADS) \
	  files="$(BANK_RTL_FILES)" sdc=$(BANK_SDC) sdc_dir="/opt/signoff constraints" \
	  macros="$(BANK_MACRO_LIBS)" reset=rst_n stages=$(BANK_STAGES_DIR) \
	  > $(BANK_DIR)/synth.log 2>&1 || { tail -20 $(BANK_DIR)/synth.log; exit 1; }
	cat $(BANK_DIR)/synth/olu_bank.cells.rpt
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_DIR)/synth/olu_bank.v $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_ORFS) do-1_synth > $(BANK_DIR)/1_synth.log 2>&1 || { tail -20 $(BANK_DIR)/1_synth.log; exit 1; }
endef

define bank-floorplan-recipe
	$(BANK_ORFS) do-floorplan > $(BANK_DIR)/2_floorplan.log 2>&1 || { tail -30 $(BANK_DIR)/2_floorplan.log; exit 1; }
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/olu_bank/abstract.tcl) RUN_LOG_NAME_STEM=2_abstract \
	  > $(BANK_DIR)/2_abstract.log 2>&1 || { tail -20 $(BANK_DIR)/2_abstract.log; exit 1; }
endef

define bank-place-recipe
	$(BANK_ORFS) do-place > $(BANK_DIR)/3_place.log 2>&1 || { tail -30 $(BANK_DIR)/3_place.log; exit 1; }
endef

define bank-report-recipe
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/olu_bank/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
	  > $(BANK_DIR)/olu_bank_place_timing.rpt 2>&1 || { tail -20 $(BANK_DIR)/olu_bank_place_timing.rpt; exit 1; }
endef

define bank-check-recipe
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/olu_bank/check_place.tcl) RUN_LOG_NAME_STEM=3_check \
	  > $(BANK_DIR)/olu_bank_place_check.log 2>&1 || { cat $(BANK_DIR)/olu_bank_place_check.log | grep -v '^\[INFO' | tail -40; exit 1; }
	grep '^CHECK' $(BANK_DIR)/olu_bank_place_check.log
endef

define bank-cts-recipe
	$(BANK_ORFS) BANK_STAGE=4_cts do-cts > $(BANK_DIR)/4_cts.log 2>&1 || { tail -30 $(BANK_DIR)/4_cts.log; exit 1; }
	grep -E 'FLW-017|CTS-09|^(CORNER|hold buffers)|^clk ' $(BANK_DIR)/4_cts.log | head -40
endef

define bank-grt-recipe
	$(BANK_ORFS) BANK_STAGE=5_1_grt do-5_1_grt > $(BANK_DIR)/5_1_grt.log 2>&1 || { tail -30 $(BANK_DIR)/5_1_grt.log; exit 1; }
	grep -iE 'overflow|^(CORNER|hold buffers)' $(BANK_DIR)/5_1_grt.log | tail -20
endef

define bank-route-recipe
	$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BANK_DIR)/5_route.log 2>&1 || { tail -30 $(BANK_DIR)/5_route.log; exit 1; }
	echo "router violations: $$(grep -c 'violation type' $(BANK_DIR)/orfs/reports/asap7/olu_bank/base/5_route_drc.rpt)"
	grep -E 'ANT-000' $(BANK_DIR)/5_route.log | tail -2
endef

define bank-final-recipe
	$(BANK_ORFS) BANK_STAGE=6_final do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(BANK_DIR)/6_final.log 2>&1 || { tail -30 $(BANK_DIR)/6_final.log; exit 1; }
	$(BANK_ORFS) do-gds > $(BANK_DIR)/6_gds.log 2>&1 || { tail -30 $(BANK_DIR)/6_gds.log; exit 1; }
	mkdir -p $(BANK_FINAL_DIR)
	cp $(BANK_RESULTS)/6_final.gds $(BANK_FINAL_DIR)/olu_bank.gds
	cp $(BANK_RESULTS)/6_final.v $(BANK_FINAL_DIR)/olu_bank.v
	cp $(BANK_RESULTS)/6_final.spef $(BANK_FINAL_DIR)/olu_bank.spef
	cp $(BANK_RESULTS)/6_final.def $(BANK_FINAL_DIR)/olu_bank.def
	grep -E '^(CORNER|hold buffers)|^clk ' $(BANK_DIR)/6_final.log | head -20
endef

define bank-views-recipe
	rm -f $(BANK_VIEW_DIR)/olu_bank.lef $(BANK_VIEW_DIR)/olu_bank_*.lib
	for corner in fast typical slow; do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/olu_bank/views.tcl) RUN_LOG_NAME_STEM=7_view_$$corner \
	    BANK_VIEW_CORNER=$$corner BANK_VIEW_DIR=$(abspath $(BANK_VIEW_DIR)) BANK_VIEW_SDC=$(abspath $(BANK_VIEW_SDC)) \
	    > $(BANK_DIR)/7_view_$$corner.log 2>&1 || { tail -20 $(BANK_DIR)/7_view_$$corner.log; exit 1; }; \
	  test -s $(BANK_VIEW_DIR)/olu_bank_$$corner.lib || { echo "no $$corner view"; exit 1; }; \
	done
	test -s $(BANK_VIEW_DIR)/olu_bank.lef
endef

# EQUIVALENCE OF THE PLACED NETLIST
# The checker refuses inputs in its working folder and paths through links, so
# the job runs in the real folder with its inputs one level below. The scan
# outputs leave the reference and the netlist, and scan_en is held low.
BANK_EQUIV_DIR = $(BANK_DIR)/equiv
BANK_EQUIV_SOURCE ?= $(BANK_RESULTS)/3_place.odb

define bank-equiv-recipe
	rm -rf $(BANK_EQUIV_DIR)
	mkdir -p $(BANK_EQUIV_DIR)/in
	test -f $(BANK_STAGES_DIR)/ladder.txt || { echo "bank-equiv: no synthesis stages in $(BANK_STAGES_DIR)"; exit 1; }
	$(SYNTH_TOOL) ref --top olu_bank $(foreach lib,$(BANK_LIBS) $(BANK_MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(BANK_EQUIV_DIR)/findings.txt -o $(BANK_EQUIV_DIR)/in/reference.v $(BANK_RTL_FILES) \
	  > $(BANK_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(BANK_EQUIV_DIR)/reference.log; exit 1; }
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/olu_bank/equiv_netlist.tcl) RUN_LOG_NAME_STEM=3_equiv_netlist \
	  BANK_EQUIV_SOURCE=$(abspath $(BANK_EQUIV_SOURCE)) BANK_EQUIV_OUTPUT=$(abspath $(BANK_EQUIV_DIR))/in/netlist.v \
	  > $(BANK_EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(BANK_EQUIV_DIR)/netlist.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'olu_bank'"; \
	  echo "verilog_design2_top: 'olu_bank'"; \
	  echo "liberty_files: [$$(for lib in $(BANK_LIBS) $(BANK_MACRO_LIBS); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$$(realpath $(BANK_STAGES_DIR))']"; \
	  echo "report_json: report.json"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > $(BANK_EQUIV_DIR)/job.yaml
	cd $$(realpath $(BANK_EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$status"; exit $$status
endef

define bank-picture-recipe
	mkdir -p $(dir $(BANK_PICTURE))
	BANK_PICTURE_DEF=$(abspath $(BANK_FINAL_DIR)/olu_bank.def) BANK_PICTURE=$(abspath $(BANK_PICTURE)) \
	  QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash flow/olu_bank/picture.tcl \
	  > $(BANK_DIR)/picture.log 2>&1 || { tail -20 $(BANK_DIR)/picture.log; exit 1; }
endef
