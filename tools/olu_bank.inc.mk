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
	  macros="$(BANK_MACRO_LIBS)" reset=rst_n \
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
