# REVISION 3 OF THE TOP
# A metal-only fix on the routed top of release 1.3. The release's RTL, testbench and
# scripts stay as they are, the revision's RTL and testbench are patched copies, and the
# layout is the release's final database with spare cells rewired and nothing else
# changed.
R3_BUILD   := $(BUILD)/goby_olu_r3
R3_STAMPS  := $(R3_BUILD)/stamps
R3_SRC     := $(R3_BUILD)/src
R3_ECO_DIR := eco/revision3
R3_RESULTS := $(R3_BUILD)/orfs/results/asap7/goby_olu/base
R3_THREADS ?= 8

R3_PATCHES := $(R3_ECO_DIR)/rtl.patch $(wildcard $(R3_ECO_DIR)/tb.patch)
R3_RTL = $(R3_SRC)/rtl/olu_pkg.sv $(filter-out $(R3_SRC)/rtl/olu_pkg.sv,$(sort $(wildcard $(R3_SRC)/rtl/*.sv)))

R3_ORFS = $(TOP_ORFS) WORK_HOME=$(abspath $(R3_BUILD)/orfs) NUM_CORES=$(R3_THREADS)

# STAGE INPUTS
R3_SRC_INPUTS = $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) design.json $(R3_PATCHES) scripts/eco_design.py
# Synthesis follows the patched RTL alone, so a change of the testbench patch does not rerun it.
R3_SYNTH_INPUTS = $(wildcard rtl/*.sv) $(R3_ECO_DIR)/rtl.patch $(TOP_SDC) $(BANK_LIB) tools/synth.tcl \
  tools/goby_olu_r3.inc.mk
R3_DIFF_INPUTS = $(R3_STAMPS)/synth $(TOP_STAMPS)/synth $(R3_ECO_DIR)/changed_registers.txt tools/goby_olu_r3.inc.mk
R3_TAP_INPUTS = $(TOP_STAMPS)/final $(R3_ECO_DIR)/fix.json scripts/eco_taps.py scripts/netlist_graph.py
R3_CANDIDATES_INPUTS = $(R3_STAMPS)/diff $(R3_TAP_INPUTS)
R3_TIMING_INPUTS = $(R3_STAMPS)/candidates $(TOP_MODE_SDC) $(BANK_LIB) $(BANK_FAST_LIB) flow/goby_olu_r3/eco_timing.tcl \
  tools/goby_olu_r3.inc.mk
R3_PLAN_INPUTS = $(R3_STAMPS)/timing $(R3_TAP_INPUTS)
R3_ECO_INPUTS = $(R3_STAMPS)/plan $(BANK_LEF) signoff/goby_olu_r3.toml scripts/def_splice.py \
  $(addprefix flow/goby_olu_r3/,eco_rewire.tcl eco_route.tcl) tools/goby_olu_r3.inc.mk
R3_REPORT_INPUTS = $(R3_STAMPS)/final $(TOP_MODE_SDC) $(BANK_LIB) $(BANK_FAST_LIB) scripts/net_length.py \
  $(addprefix flow/goby_olu_r3/,eco_timing.tcl eco_connections.tcl) tools/goby_olu_r3.inc.mk
R3_FINAL_INPUTS = $(R3_STAMPS)/eco $(BANK_GDS) flow/goby_olu_r3/eco_database.tcl \
  $(addprefix $(TOP_FLOW)/,config.mk final_report.tcl clock_report.tcl clock_nets.tcl) tools/goby_olu_r3.inc.mk

# As for the release, a stage reruns only when the content of its inputs changes.
define r3_stage
	@mkdir -p $(R3_STAMPS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-32); \
	if [ "$$(cat $(R3_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "revision 3 $(1): inputs unchanged"; \
	else \
	  rm -f $(R3_STAMPS)/$(1); \
	  $(MAKE) --no-print-directory r3-$(1)-run && echo $$hash > $(R3_STAMPS)/$(1); \
	fi
endef

.PHONY: r3-src r3-synth r3-diff r3-candidates r3-timing r3-plan r3-eco r3-final r3-report
r3-src:
	$(call r3_stage,src,$(R3_SRC_INPUTS))

r3-synth: r3-src $(BANK_LIB) $(TOP_LIB_DIR)/.copied
	$(call r3_stage,synth,$(R3_SYNTH_INPUTS))

r3-diff: r3-synth top-synth
	$(call r3_stage,diff,$(R3_DIFF_INPUTS))

r3-candidates: r3-diff top-final
	$(call r3_stage,candidates,$(R3_CANDIDATES_INPUTS))

r3-timing: r3-candidates
	$(call r3_stage,timing,$(R3_TIMING_INPUTS))

r3-plan: r3-timing
	$(call r3_stage,plan,$(R3_PLAN_INPUTS))

r3-eco: r3-plan
	$(call r3_stage,eco,$(R3_ECO_INPUTS))

r3-final: r3-eco
	$(call r3_stage,final,$(R3_FINAL_INPUTS))

r3-report: r3-final
	$(call r3_stage,report,$(R3_REPORT_INPUTS))

# PATCHED COPIES
# The release's RTL and testbench are copied and patched, and the design description
# names the copies.
.PHONY: r3-src-run
r3-src-run:
	rm -rf $(R3_SRC)
	mkdir -p $(R3_SRC)
	cp -r rtl tb $(R3_SRC)/
	for patch in $(R3_PATCHES); do patch -d $(R3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(R3_BUILD)/design.json --source $(R3_SRC)

# SYNTHESIS
# The release's synthesis script, unchanged, on the patched RTL. Its netlist is the
# reference of the revision's equivalence check.
.PHONY: r3-synth-run
r3-synth-run:
	mkdir -p $(R3_BUILD)/synth
	$(R3_SYNTH_RECIPE)

# CHANGED REGISTERS
# The release's and the revision's synthesis netlists are compared register by
# register. Exactly the registers listed in eco/revision3/changed_registers.txt, under
# their synthesis names, may differ.

.PHONY: r3-diff-run
r3-diff-run:
	$(R3_DIFF_RECIPE)
	sort $(R3_BUILD)/diff/registers.txt | diff $(R3_ECO_DIR)/changed_registers.txt - \
	  || { echo "revision 3 diff: the changed registers are not the expected ones"; exit 1; }

# SOURCES OF THE FIX
# Every net of release 1.3's final netlist that carries one of the fix's functions, with
# the place of its driver, and the data pins of the changed registers.
R3_PLAN_DIR := $(R3_BUILD)/plan
R3_TAPS = python3 scripts/eco_taps.py --fix $(R3_ECO_DIR)/fix.json --netlist $(TOP_BUILD)/final/goby_olu.v \
  --def $(TOP_BUILD)/final/goby_olu.def --liberty $(TOP_LIB_DIR)

.PHONY: r3-candidates-run
r3-candidates-run:
	rm -rf $(R3_PLAN_DIR)
	mkdir -p $(R3_PLAN_DIR)
	$(R3_TAPS) candidates --out $(R3_PLAN_DIR)/candidates.tsv --endpoints $(R3_PLAN_DIR)/endpoints.txt \
	  --nets $(R3_PLAN_DIR)/nets.txt
	cat $(R3_PLAN_DIR)/candidates.tsv

# TIMING BEFORE THE FIX
# Release 1.3's routed top with the partitions' views, in every mode at SS and FF: every
# path into the two data pins by startpoint, and the worst paths through each candidate
# net, in one session for each mode and corner.
R3_MODES   := func shift capture
R3_CORNERS := slow fast

.PHONY: r3-timing-run
r3-timing-run:
	rm -f $(R3_PLAN_DIR)/timing.*
	$(R3_TIMING_RECIPE)

# FIX PLAN
# The spare pins to connect and the net of each, every source taken from its nearest
# matching net whose slack allows the new load.
.PHONY: r3-plan-run
r3-plan-run:
	$(R3_TAPS) plan --candidates $(R3_PLAN_DIR)/candidates.tsv --timing $(wildcard $(R3_PLAN_DIR)/timing.*.tsv) \
	  --out $(R3_PLAN_DIR)/plan.tsv --sources $(R3_PLAN_DIR)/sources.tsv
	cat $(R3_PLAN_DIR)/sources.tsv

# METAL-ONLY ECO
# The spares are rewired on release 1.3's final database, the changed nets are routed
# in a scratch session with every other net held, and their wiring is taken into the
# patched DEF. The count of changed nets must equal the nets_rerouted goal of the
# revision's sign-off, which leaves no room for a moved neighbour.
R3_ECO_WORK := $(R3_BUILD)/eco
R3_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef) $(abspath $(BANK_LEF))

.PHONY: r3-eco-run
r3-eco-run:
	rm -rf $(R3_ECO_WORK)
	mkdir -p $(R3_ECO_WORK)
	$(R3_REWIRE_RECIPE)
	goal=$$(awk '/figure = "nets_rerouted"/ { found = 1; next } found && /^max/ { print $$3; exit }' signoff/goby_olu_r3.toml); \
	  count=$$(grep -c . $(R3_ECO_WORK)/changed_nets.txt); \
	  if [ "$$count" != "$$goal" ]; then echo "revision 3: $$count changed nets, the nets_rerouted goal is $$goal"; exit 1; fi
	$(R3_ROUTE_RECIPE)
	python3 scripts/def_splice.py $(R3_ECO_WORK)/patched.def $(R3_ECO_WORK)/routed_scratch.def \
	  $(R3_ECO_WORK)/changed_nets.txt $(R3_ECO_WORK)/spliced.def

# FINAL DATABASE AND GDS
# The spliced DEF becomes the fill stage's database of the revision's own flow run, from
# which the flow's final stage extracts, reports and writes the GDS. Its final DEF must
# equal the spliced one.
.PHONY: r3-final-run
r3-final-run:
	rm -rf $(R3_BUILD)/orfs
	mkdir -p $(R3_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(R3_RESULTS)/5_route.sdc
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(R3_RESULTS)/6_1_fill.sdc
	$(R3_FINAL_RECIPE)
	diff <(grep -v '^#' $(R3_ECO_WORK)/spliced.def) <(grep -v '^#' $(R3_RESULTS)/6_final.def) > /dev/null \
	  || { echo "revision 3: the final DEF differs from the spliced one"; exit 1; }
	mkdir -p $(R3_BUILD)/final
	cp $(R3_RESULTS)/6_final.def $(R3_BUILD)/final/goby_olu.def
	cp $(R3_RESULTS)/6_final.gds $(R3_BUILD)/final/goby_olu.gds
	cp $(R3_RESULTS)/6_final.v $(R3_BUILD)/final/goby_olu.v
	cp $(R3_RESULTS)/6_final.spef $(R3_BUILD)/final/goby_olu.spef
	cp $(R3_ECO_WORK)/rewired.tsv $(R3_BUILD)/final/rewired.tsv

# TIMING AFTER THE FIX
# The routed revision in every mode at SS and FF: the same paths as before the fix, on
# the changed nets, and the wire and gate delay of each new connection with the routed
# length of each changed net.
R3_REPORT_DIR := $(R3_BUILD)/report

.PHONY: r3-report-run
r3-report-run:
	rm -rf $(R3_REPORT_DIR)
	mkdir -p $(R3_REPORT_DIR)
	grep -v '^spare_' $(R3_ECO_WORK)/changed_nets.txt > $(R3_REPORT_DIR)/nets.txt
	$(R3_REPORT_RECIPE)
	python3 scripts/net_length.py $(R3_BUILD)/final/goby_olu.def $(R3_ECO_WORK)/changed_nets.txt > $(R3_REPORT_DIR)/lengths.tsv
	python3 scripts/net_length.py $(TOP_BUILD)/final/goby_olu.def <(grep -v '^eco_r3_\|_hi$$' $(R3_ECO_WORK)/changed_nets.txt) \
	  > $(R3_REPORT_DIR)/lengths_before.tsv

# VIEWS OF THE REVISION
# The top's view recipe and check, on the revision's final database. The abstract must
# equal release 1.3's, since the fix changes no pin, outline or base layer.
R3_VIEW_FILES = $(R3_BUILD)/views/goby_olu.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(R3_BUILD)/views/goby_olu_$(corner).lib)
R3_VIEWS_INPUTS = $(R3_STAMPS)/final $(filter-out $(TOP_STAMPS)/final,$(TOP_VIEWS_INPUTS))
R3_AS_TOP = TOP_BUILD=$(R3_BUILD) TOP_VIEW_SOURCE=$(abspath $(R3_RESULTS))

.PHONY: r3-views r3-views-run r3-views-check r3-lef-compare
r3-views: r3-final
	@for file in $(R3_VIEW_FILES); do test -s $$file || rm -f $(R3_STAMPS)/views; done
	$(call r3_stage,views,$(R3_VIEWS_INPUTS))

r3-views-run:
	$(MAKE) --no-print-directory top-views-run $(R3_AS_TOP)

r3-views-check:
	$(MAKE) --no-print-directory top-views-check $(R3_AS_TOP)

r3-lef-compare:
	$(call lef-compare-recipe,r3-lef-compare,goby_olu,TOP_RELEASE_LEF,$(R3_BUILD)/views/goby_olu.lef,$(R3_BUILD)/lef_compare.log)
TOP_RELEASE_LEF = $(TOP_VIEW_DIR)/goby_olu.lef

# PICTURE OF THE FIX
# The changed nets over the channel that holds the AXI slave, with the two islands used.
.PHONY: r3-image
r3-image: r3-final
	mkdir -p runs/goby_olu_r3
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BANK_LEF=$(abspath $(BANK_LEF)) \
	  R3_DEF=$(abspath $(R3_BUILD)/final/goby_olu.def) R3_CHANGED_NETS=$(abspath $(R3_ECO_WORK)/changed_nets.txt) \
	  R3_IMAGE=$(abspath runs/goby_olu_r3/fix.png) $(VIEW_TOOL) -gui -no_init flow/goby_olu_r3/image.tcl
