# TOP LEVEL LAYOUT
TOP_FLOW    := flow/goby_olu
TOP_BUILD   := $(BUILD)/goby_olu
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/goby_olu/base
TOP_THREADS ?= 4

TOP_SDC  ?= constraints/goby_olu/flow.sdc
TOP_RTL  ?= rtl/olu_pkg.sv $(filter-out rtl/olu_pkg.sv,$(wildcard rtl/*.sv))
BANK_LEF ?= $(BUILD)/olu_bank/olu_bank_floorplan.lef
BANK_LIB ?= $(TOP_BUILD)/olu_bank_budget.lib
TOP_LIB_DIR := $(TOP_BUILD)/lib

# The partition keeps 35% of the period behind each of its registered ports.
BANK_SHARE     := 0.35
TOP_PERIOD_PS  := 1111

TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(TOP_BUILD)/orfs) NUM_CORES=$(TOP_THREADS) \
  TOP_SDC=$(abspath $(TOP_SDC)) BANK_LEF=$(abspath $(BANK_LEF)) BANK_LIB=$(abspath $(BANK_LIB))

# STAGE INPUTS
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(BANK_LIB) tools/synth.tcl tools/goby_olu.inc.mk
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth/goby_olu.v $(TOP_SDC) $(BANK_LEF) $(BANK_LIB) \
  $(addprefix $(TOP_FLOW)/,config.mk geometry.tcl die.tcl partitions.tcl pins.tcl pdn.tcl bumps.tcl grid_check.tcl)
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan \
  $(addprefix $(TOP_FLOW)/,config.mk geometry.tcl pins.tcl bumps.tcl grid_check.tcl place_report.tcl)

# A stage reruns only when the content of its inputs changes: the stamp holds the
# hash of the inputs that made the stage's last result.
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-32); \
	if [ "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "top $(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1); \
	  $(MAKE) --no-print-directory top-$(1)-run && echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-spine top-image
top-synth: $(BANK_LIB) $(TOP_LIB_DIR)/.copied
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS))

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS))

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS))

# SYNTHESIS
.PHONY: top-synth-run
top-synth-run:
	mkdir -p $(TOP_BUILD)/synth $(TOP_RESULTS)
	$(TOP_SYNTH_RECIPE)
	cp $(TOP_BUILD)/synth/goby_olu.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

# Run-time copies of the slow corner's libraries, unpacked
$(TOP_LIB_DIR)/.copied:
	mkdir -p $(TOP_LIB_DIR)
	for group in AO OA SIMPLE INVBUF; do for vt in RVT SLVT; do \
	  zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib.gz \
	    > $(TOP_LIB_DIR)/$$(basename $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib.gz .gz); \
	done; done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(TOP_LIB_DIR)/
	touch $@

# PARTITION TIMING VIEW
$(TOP_BUILD)/olu_bank_budget.lib: $(BANK_LEF) $(TOP_FLOW)/bank_budget.py
	mkdir -p $(dir $@)
	python3 $(TOP_FLOW)/bank_budget.py $(BANK_LEF) $@ --period-ps $(TOP_PERIOD_PS) --inside-share $(BANK_SHARE)

# FLOORPLAN
.PHONY: top-floorplan-run
top-floorplan-run:
	$(TOP_ORFS) do-floorplan
	@if ! cmp -s $(TOP_RESULTS)/bumps.tsv $(TOP_FLOW)/bumps.tsv; then \
	  cp $(TOP_RESULTS)/bumps.tsv $(TOP_FLOW)/bumps.tsv; echo "top: $(TOP_FLOW)/bumps.tsv updated"; fi

# PLACEMENT
.PHONY: top-place-run
top-place-run:
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.def $(TOP_BUILD)/placed.def

# SPINE ROUTING
top-spine: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/spine_route.tcl) RUN_LOG_NAME_STEM=3_spine \
	  > $(TOP_BUILD)/spine.log 2>&1 || { tail -20 $(TOP_BUILD)/spine.log; exit 1; }
	grep -E '^spine|GRT-9038|^Total ' $(TOP_BUILD)/spine.log

# PICTURE
top-image: top-place
	mkdir -p runs/goby_olu
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BANK_LEF=$(abspath $(BANK_LEF)) \
	  TOP_DEF=$(abspath $(TOP_BUILD)/placed.def) TOP_IMAGE=$(abspath runs/goby_olu/placed.png) \
	  $(VIEW_TOOL) -no_init -exit $(TOP_FLOW)/image.tcl
