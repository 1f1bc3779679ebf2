# TOP LEVEL LAYOUT
TOP_FLOW    := flow/goby_olu
TOP_BUILD   := $(BUILD)/goby_olu
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/goby_olu/base
TOP_ECO_RESULTS := $(TOP_BUILD)/orfs/results/asap7/goby_olu/eco
TOP_THREADS ?= 6

TOP_SDC  ?= constraints/goby_olu/flow.sdc
TOP_RTL  ?= rtl/olu_pkg.sv $(filter-out rtl/olu_pkg.sv,$(wildcard rtl/*.sv))
# PARTITION VIEWS
# The partition's hand-off views are used once its flow has written them, and
# until then its floorplan abstract with a budget view at both corners.
BANK_VIEWS := $(BUILD)/olu_bank/views
ifneq ($(wildcard $(BANK_VIEWS)/olu_bank.lef),)
BANK_LEF      ?= $(BANK_VIEWS)/olu_bank.lef
BANK_LIB      ?= $(BANK_VIEWS)/olu_bank_slow.lib
BANK_FAST_LIB ?= $(BANK_VIEWS)/olu_bank_fast.lib
else
BANK_LEF      ?= $(BUILD)/olu_bank/olu_bank_floorplan.lef
BANK_LIB      ?= $(TOP_BUILD)/olu_bank_budget.lib
BANK_FAST_LIB ?= $(BANK_LIB)
endif
BANK_GDS ?= $(wildcard $(BUILD)/olu_bank/final/olu_bank.gds)
TOP_LIB_DIR := $(TOP_BUILD)/lib

# The partition keeps 35% of the period behind each of its registered ports.
BANK_SHARE     := 0.35
TOP_PERIOD_PS  := 1111

TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(TOP_BUILD)/orfs) NUM_CORES=$(TOP_THREADS) TOP_BUILD_DIR=$(abspath $(TOP_BUILD)) \
  TOP_SDC=$(abspath $(TOP_SDC)) BANK_LEF=$(abspath $(BANK_LEF)) BANK_LIB=$(abspath $(BANK_LIB)) \
  BANK_FAST_LIB=$(abspath $(BANK_FAST_LIB)) BANK_GDS=$(abspath $(BANK_GDS))

# STAGE INPUTS
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(BANK_LIB) tools/synth.tcl tools/goby_olu.inc.mk
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth/goby_olu.v $(TOP_SDC) $(BANK_LEF) $(BANK_LIB) \
  $(addprefix $(TOP_FLOW)/,config.mk geometry.tcl die.tcl partitions.tcl pins.tcl pdn.tcl bumps.tcl grid_check.tcl) \
  flow/olu_bank/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan $(BANK_FAST_LIB) \
  $(addprefix $(TOP_FLOW)/,config.mk geometry.tcl pins.tcl bumps.tcl grid_check.tcl place_report.tcl \
    scan_stitch.tcl place_settings.tcl io_pins.tcl pins_release.tsv spares.tcl) flow/common/spares.tcl \
  tools/goby_olu_pnr.tcl tools/goby_olu.inc.mk
TOP_MODE_SDC = $(wildcard constraints/goby_olu/*.sdc constraints/common/*.sdc)
TOP_CTS_INPUTS = $(TOP_STAMPS)/place $(TOP_MODE_SDC) flow/common/spares.tcl flow/common/spare_names.tcl \
  $(addprefix $(TOP_FLOW)/,config.mk geometry.tcl clock_nets.tcl clock_trunk.tcl clock_pad.tcl scan_restitch.tcl \
    scan_modes.tcl post_cts.tcl clock_report.tcl)
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts $(TOP_MODE_SDC) \
  $(addprefix $(TOP_FLOW)/,config.mk clock_nets.tcl scan_modes.tcl route_modes.tcl route_report.tcl clock_report.tcl)
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt $(TOP_FLOW)/config.mk
TOP_ECO_INPUTS = $(TOP_STAMPS)/route $(BANK_LIB) $(BANK_FAST_LIB) $(TOP_MODE_SDC) \
  $(addprefix $(TOP_FLOW)/,config.mk clock_nets.tcl scan_modes.tcl eco_hold.tcl)
TOP_FINAL_INPUTS = $(TOP_STAMPS)/eco $(BANK_GDS) \
  $(addprefix $(TOP_FLOW)/,config.mk final_report.tcl clock_report.tcl clock_nets.tcl)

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

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-spine top-image
top-synth: $(BANK_LIB) $(TOP_LIB_DIR)/.copied
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS))

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS))

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS))

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS))

top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_INPUTS))

top-route: top-grt
	$(call top_stage,route,$(TOP_ROUTE_INPUTS))

top-eco: top-route
	$(call top_stage,eco,$(TOP_ECO_INPUTS))

top-final: top-eco
	$(call top_stage,final,$(TOP_FINAL_INPUTS))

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

# RELEASED PIN PLACES
# The table of the pins that every release keeps, from a final DEF of release 1.0
# (for example build/goby_olu/final/goby_olu.def of tag v1.1's make top-final).
.PHONY: top-pins-release
top-pins-release:
	@test -n "$(RELEASE_DEF)" || { echo "top-pins-release: give RELEASE_DEF, a final DEF of release 1.0"; exit 1; }
	python3 scripts/pin_table.py $(RELEASE_DEF) $(TOP_FLOW)/pins_release.tsv \
	  --source "release 1.0's top as tag v1.1 builds it (make top-final)"

# PLACEMENT
.PHONY: top-place-run
top-place-run:
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.def $(TOP_BUILD)/placed.def

# CLOCK TREE
.PHONY: top-cts-run
top-cts-run:
	$(TOP_CTS_RECIPE)

# GLOBAL ROUTE
.PHONY: top-grt-run
top-grt-run:
	$(TOP_GRT_RECIPE)

# DETAILED ROUTE AND FILL
.PHONY: top-route-run
top-route-run:
	$(TOP_ROUTE_RECIPE)

# HOLD ECO
# Ends that routing leaves short of the ECO's hold margin, in any mode, get delay
# cells on the routed top. The result is a flow variant of its own, so that the
# route stage's database stays as routed.
.PHONY: top-eco-run
top-eco-run:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ECO_RECIPE)

# FINAL DATABASE AND GDS
# The final stage starts from the ECO's database. The final DEF and GDS go where the
# sign-off configuration reads them.
.PHONY: top-final-run
top-final-run:
	$(TOP_FINAL_RECIPE)
	mkdir -p $(TOP_BUILD)/final
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_BUILD)/final/goby_olu.def
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_BUILD)/final/goby_olu.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_BUILD)/final/goby_olu.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_BUILD)/final/goby_olu.spef

# SPINE ROUTING
top-spine: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/spine_route.tcl) RUN_LOG_NAME_STEM=3_spine \
	  > $(TOP_BUILD)/spine.log 2>&1 || { tail -20 $(TOP_BUILD)/spine.log; exit 1; }
	grep -E '^spine|] Overflow|^Total ' $(TOP_BUILD)/spine.log

# PICTURES
.PHONY: top-routed-image
TOP_IMAGE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BANK_LEF=$(abspath $(BANK_LEF))

top-image: top-place
	mkdir -p runs/goby_olu
	$(TOP_IMAGE_ENV) TOP_IMAGE_VIEW=placed TOP_DEF=$(abspath $(TOP_BUILD)/placed.def) \
	  TOP_IMAGE=$(abspath runs/goby_olu/placed.png) $(VIEW_TOOL) -no_init -exit $(TOP_FLOW)/image.tcl

top-routed-image: top-final
	mkdir -p runs/goby_olu
	$(TOP_IMAGE_ENV) TOP_IMAGE_VIEW=routed TOP_DEF=$(abspath $(TOP_BUILD)/final/goby_olu.def) \
	  TOP_IMAGE=$(abspath runs/goby_olu/routed.png) $(VIEW_TOOL) -no_init -exit $(TOP_FLOW)/image.tcl
