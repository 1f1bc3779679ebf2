# REVISION 2 OF THE TOP
# A functional ECO on the routed top of release 1.0. The release's RTL and scripts stay
# as they are, the revision's RTL and testbench are patched copies, and the layout is
# the release's final database with the changed registers' fan-in cones put in.
R2_BUILD   := $(BUILD)/goby_olu_r2
R2_STAMPS  := $(R2_BUILD)/stamps
R2_SRC     := $(R2_BUILD)/src
R2_ECO_DIR := eco/revision2
R2_RESULTS := $(R2_BUILD)/orfs/results/asap7/goby_olu/base
R2_THREADS ?= 8

R2_PATCHES := $(R2_ECO_DIR)/rtl.patch $(wildcard $(R2_ECO_DIR)/tb.patch)
R2_RTL = $(R2_SRC)/rtl/olu_pkg.sv $(filter-out $(R2_SRC)/rtl/olu_pkg.sv,$(sort $(wildcard $(R2_SRC)/rtl/*.sv)))

R2_ORFS = $(TOP_ORFS) WORK_HOME=$(abspath $(R2_BUILD)/orfs) NUM_CORES=$(R2_THREADS)

# STAGE INPUTS
R2_SRC_INPUTS = $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) design.json $(R2_PATCHES) \
  $(wildcard $(R2_ECO_DIR)/bench.json) scripts/eco_design.py
# Synthesis follows the patched RTL alone, so a change of the testbench patch does not rerun it.
R2_SYNTH_INPUTS = $(wildcard rtl/*.sv) $(R2_ECO_DIR)/rtl.patch $(TOP_SDC) $(BANK_LIB) tools/synth.tcl \
  tools/goby_olu_r2.inc.mk
R2_DIFF_INPUTS = $(R2_STAMPS)/synth $(TOP_STAMPS)/synth tools/goby_olu_r2.inc.mk
R2_CONES_INPUTS = $(R2_STAMPS)/diff $(TOP_STAMPS)/final scripts/eco_cones.py scripts/netlist_graph.py
R2_ECO_INPUTS = $(R2_STAMPS)/cones $(TOP_STAMPS)/final $(TOP_MODE_SDC) $(BANK_LIB) $(BANK_FAST_LIB) \
  $(addprefix flow/goby_olu_r2/,eco_function.tcl) \
  $(addprefix $(TOP_FLOW)/,config.mk clock_nets.tcl scan_modes.tcl) tools/goby_olu_r2.inc.mk
R2_FINAL_INPUTS = $(R2_STAMPS)/eco $(BANK_GDS) signoff/goby_olu_r2.removed.toml scripts/eco_frozen.py \
  $(addprefix $(TOP_FLOW)/,config.mk final_report.tcl clock_report.tcl clock_nets.tcl)

# As for the release, a stage reruns only when the content of its inputs changes.
define r2_stage
	@mkdir -p $(R2_STAMPS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-32); \
	if [ "$$(cat $(R2_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "revision 2 $(1): inputs unchanged"; \
	else \
	  rm -f $(R2_STAMPS)/$(1); \
	  $(MAKE) --no-print-directory r2-$(1)-run && echo $$hash > $(R2_STAMPS)/$(1); \
	fi
endef

.PHONY: r2-src r2-synth r2-diff r2-cones r2-eco r2-final
r2-src:
	$(call r2_stage,src,$(R2_SRC_INPUTS))

r2-synth: r2-src $(BANK_LIB) $(TOP_LIB_DIR)/.copied
	$(call r2_stage,synth,$(R2_SYNTH_INPUTS))

r2-diff: r2-synth top-synth
	$(call r2_stage,diff,$(R2_DIFF_INPUTS))

r2-cones: r2-diff top-final
	$(call r2_stage,cones,$(R2_CONES_INPUTS))

r2-eco: r2-cones
	$(call r2_stage,eco,$(R2_ECO_INPUTS))

r2-final: r2-eco
	$(call r2_stage,final,$(R2_FINAL_INPUTS))

# PATCHED COPIES
# The release's RTL and testbench are copied and patched, and the design description
# names the copies.
.PHONY: r2-src-run
r2-src-run:
	rm -rf $(R2_SRC)
	mkdir -p $(R2_SRC)
	cp -r rtl tb $(R2_SRC)/
	for patch in $(R2_PATCHES); do patch -d $(R2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(R2_BUILD)/design.json --source $(R2_SRC) \
	  $(if $(wildcard $(R2_ECO_DIR)/bench.json),--bench $(R2_ECO_DIR)/bench.json)

# SYNTHESIS
# The release's synthesis script, unchanged, on the patched RTL. Its netlist is the
# reference of the revision's equivalence check.
.PHONY: r2-synth-run
r2-synth-run:
	mkdir -p $(R2_BUILD)/synth
	$(R2_SYNTH_RECIPE)

# CHANGED REGISTERS
# The release's and the revision's synthesis netlists are compared register by
# register. Every register whose next state differs is listed, and nothing else may
# differ.
.PHONY: r2-diff-run
r2-diff-run:
	$(R2_DIFF_RECIPE)

# FAN-IN CONES
# The gates of the changed registers' fan-in cones in the revised netlist, written as a
# patch for the layout, and the count of the release's gates that the patch leaves dead.
.PHONY: r2-cones-run
r2-cones-run:
	mkdir -p $(R2_BUILD)/cones
	python3 scripts/eco_cones.py $(R2_BUILD)/synth/goby_olu.v $(R2_BUILD)/diff/registers.txt \
	  --routed $(TOP_BUILD)/final/goby_olu.v --lef $(BANK_LEF) \
	  --tcl $(R2_BUILD)/cones/patch.tcl --summary $(R2_BUILD)/cones/summary.txt

# FUNCTIONAL ECO
# The patch goes into the release's final database. Its new cells are placed with every
# other cell locked, the nets whose pins changed are routed again, and the whole die is
# then timed in every mode at both corners and repaired with new cells where hold falls
# short of the flow's margin.
R2_HOLD_MARGIN_PS := 10

.PHONY: r2-eco-run
r2-eco-run:
	mkdir -p $(R2_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(R2_RESULTS)/5_route.sdc
	$(R2_ECO_RECIPE)

# FINAL DATABASE AND GDS
.PHONY: r2-final-run
r2-final-run:
	python3 scripts/eco_frozen.py $(R2_REMOVED) signoff/goby_olu_r2.removed.toml --check
	$(R2_FINAL_RECIPE)
	mkdir -p $(R2_BUILD)/final
	cp $(R2_RESULTS)/6_final.def $(R2_BUILD)/final/goby_olu.def
	cp $(R2_RESULTS)/6_final.gds $(R2_BUILD)/final/goby_olu.gds
	cp $(R2_RESULTS)/6_final.v $(R2_BUILD)/final/goby_olu.v
	cp $(R2_RESULTS)/6_final.spef $(R2_BUILD)/final/goby_olu.spef

# EXCEPT LIST OF THE FROZEN CHECK
# The release's cells that the ECO removed are listed for the frozen check in a generated
# include. The final stage fails when this build removed other cells than the list names;
# r2-removed writes the list anew, to be committed.
R2_REMOVED := $(R2_BUILD)/orfs/reports/asap7/goby_olu/base/r2_removed.txt

.PHONY: r2-removed
r2-removed: r2-eco
	python3 scripts/eco_frozen.py $(R2_REMOVED) signoff/goby_olu_r2.removed.toml
