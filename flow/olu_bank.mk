BANK_DIR     := $(BUILD)/olu_bank
BANK_RESULTS := $(BANK_DIR)/orfs/results/asap7/olu_bank/base
BANK_LIB_DIR := $(BANK_DIR)/lib
BANK_FINAL_DIR := $(BANK_DIR)/final
BANK_STAGES_DIR := $(BANK_DIR)/synth/stages
BANK_VIEW_DIR := $(BANK_DIR)/views
BANK_VIEW_SDC := constraints/olu_bank/view.sdc
BANK_THREADS := 8
BANK_SDC     ?= constraints/olu_bank/flow.sdc
BANK_PLATFORM = $(FLOW_HOME)/platforms/asap7

# SOURCES
# The partition's own RTL, as its design description lists it. The behavioural
# SRAM models stay out, because the macros come from their Liberty views.
BANK_RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/olu_bank.json'))['files']))")
BANK_SDC_FILES = $(BANK_SDC) $(wildcard constraints/olu_bank/*.sdc constraints/common/*.sdc)
BANK_MACRO_LIBS = $(BANK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(BANK_PLATFORM)/lib/NLDM/fakeram_256x64.lib

# CELLS BARRED IN LAYOUT
# The platform's own list, the flops without a scan twin, and every SLVT
# storage cell, so that the flops and latches stay RVT. Of the platform's
# fractional drives, the delay cells (HB*xp67) are open to hold repair: they
# give more delay for their area than BUFx2.
BANK_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* \
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# SLOW LIBERTY COPIES
BANK_LIB_GROUPS := AO OA SIMPLE INVBUF
BANK_LIB_PACKED := $(foreach vt,RVT SLVT,$(foreach group,$(BANK_LIB_GROUPS),\
  $(wildcard $(BANK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
BANK_LIBS := $(patsubst %.gz,$(BANK_LIB_DIR)/%,$(notdir $(BANK_LIB_PACKED))) \
  $(BANK_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(BANK_LIB_DIR)/%.lib: $(BANK_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(BANK_LIB_DIR)/%.lib: $(BANK_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# CONTENT STAMPS
# A stage runs again only when the hash of its inputs changes. The stamp is
# rewritten only then, so make's dates follow content, not touches.
define bank-stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: bank-stamp-force
bank-stamp-force:

BANK_SYNTH_INPUTS = tools/synth.tcl $(BANK_RTL_FILES) $(BANK_SDC_FILES) $(BANK_MACRO_LIBS) $(BANK_LIBS)
BANK_FLOORPLAN_INPUTS = $(BANK_DIR)/synth/olu_bank.v $(BANK_SDC_FILES) flow/olu_bank/config.mk \
  flow/olu_bank/outline.tcl flow/olu_bank/pins.tcl flow/olu_bank/macros.tcl flow/olu_bank/tapcell.tcl flow/olu_bank/pdn.tcl \
  flow/olu_bank/scan_swap.tcl flow/olu_bank/abstract.tcl
BANK_PLACE_INPUTS = $(BANK_DIR)/floorplan.sha flow/olu_bank/scan_stitch.tcl flow/olu_bank/scan_enable_tree.tcl flow/olu_bank/clusters.tcl \
  flow/olu_bank/spares.tcl flow/common/spares.tcl
BANK_REPORT_INPUTS = $(BANK_DIR)/place.sha flow/olu_bank/report_place.tcl
BANK_CTS_INPUTS = $(BANK_DIR)/place.sha flow/olu_bank/pre_cts.tcl flow/olu_bank/post_cts.tcl flow/olu_bank/report_stage.tcl \
  flow/common/spares.tcl
BANK_GRT_INPUTS = $(BANK_DIR)/cts.sha
BANK_ROUTE_INPUTS = $(BANK_DIR)/grt.sha flow/olu_bank/route_eco.tcl
BANK_FINAL_INPUTS = $(BANK_DIR)/route.sha
BANK_VIEWS_INPUTS = $(BANK_DIR)/final.sha flow/olu_bank/views.tcl $(BANK_SDC_FILES)

$(BANK_DIR)/synth.sha: bank-stamp-force | $(BANK_LIBS)
	$(call bank-stamp,$(BANK_SYNTH_INPUTS),$(BANK_DONT_USE) $(BANK_STAGES_DIR))

$(BANK_DIR)/floorplan.sha: bank-stamp-force $(BANK_RESULTS)/1_synth.odb
	$(call bank-stamp,$(BANK_FLOORPLAN_INPUTS),$(BANK_DONT_USE))

$(BANK_DIR)/place.sha: bank-stamp-force $(BANK_RESULTS)/2_floorplan.odb
	$(call bank-stamp,$(BANK_PLACE_INPUTS),)

$(BANK_DIR)/report.sha: bank-stamp-force $(BANK_RESULTS)/3_place.odb
	$(call bank-stamp,$(BANK_REPORT_INPUTS),)

$(BANK_DIR)/cts.sha: bank-stamp-force $(BANK_RESULTS)/3_place.odb
	$(call bank-stamp,$(BANK_CTS_INPUTS),)

$(BANK_DIR)/grt.sha: bank-stamp-force $(BANK_RESULTS)/4_cts.odb
	$(call bank-stamp,$(BANK_GRT_INPUTS),)

$(BANK_DIR)/route.sha: bank-stamp-force $(BANK_RESULTS)/5_1_grt.odb
	$(call bank-stamp,$(BANK_ROUTE_INPUTS),)

$(BANK_DIR)/final.sha: bank-stamp-force $(BANK_RESULTS)/5_route.odb
	$(call bank-stamp,$(BANK_FINAL_INPUTS),)

$(BANK_DIR)/views.sha: bank-stamp-force $(BANK_FINAL_DIR)/olu_bank.def
	$(call bank-stamp,$(BANK_VIEWS_INPUTS),)

# STAGES
$(BANK_RESULTS)/1_synth.odb: $(BANK_DIR)/synth.sha
	$(bank-synth-recipe)

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_DIR)/floorplan.sha
	$(bank-floorplan-recipe)

$(BANK_RESULTS)/3_place.odb: $(BANK_DIR)/place.sha
	$(bank-place-recipe)

$(BANK_RESULTS)/4_cts.odb: $(BANK_DIR)/cts.sha
	$(bank-cts-recipe)

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_DIR)/grt.sha
	$(bank-grt-recipe)

$(BANK_RESULTS)/5_route.odb: $(BANK_DIR)/route.sha
	$(bank-route-recipe)

$(BANK_FINAL_DIR)/olu_bank.def: $(BANK_DIR)/final.sha
	$(bank-final-recipe)

# Hand-off views for the top: the abstract and one Liberty view per corner.
$(BANK_VIEW_DIR)/olu_bank.lef: $(BANK_DIR)/views.sha
	$(bank-views-recipe)

# The placed DEF, for signoff --early and the checks, and the slow-corner report.
$(BANK_DIR)/olu_bank_placed.def: $(BANK_DIR)/report.sha
	$(bank-report-recipe)

.PHONY: bank-synth bank-floorplan bank-place bank-check bank-cts bank-grt bank-route bank-final bank-views
bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-place: $(BANK_RESULTS)/3_place.odb $(BANK_DIR)/olu_bank_placed.def
bank-cts: $(BANK_RESULTS)/4_cts.odb
bank-grt: $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_route.odb
bank-final: $(BANK_FINAL_DIR)/olu_bank.def
bank-views: $(BANK_VIEW_DIR)/olu_bank.lef

# CHECKS AFTER PLACEMENT
bank-check: bank-place
	$(bank-check-recipe)
	python3 scripts/check_floorplan.py --config flow/olu_bank/config.mk \
	  --floorplan $(BANK_DIR)/olu_bank_floorplan.def --placed $(BANK_DIR)/olu_bank_placed.def

# EQUIVALENCE
# The placed, scan-stitched netlist against the RTL. Only a proof passes.
.PHONY: bank-equiv
bank-equiv: $(BANK_RESULTS)/3_place.odb
	$(bank-equiv-recipe)

# PICTURE OF THE ROUTED PARTITION
BANK_PICTURE = runs/olu_bank/routed.png
.PHONY: bank-picture
bank-picture: $(BANK_FINAL_DIR)/olu_bank.def
	$(bank-picture-recipe)
