# REVISION 3 CROSS-RUNS
# The revision's testbench runs on release 1.3, on its RTL and on its synthesis netlist, and the release's testbench
# runs on the revision's RTL. Every test runs to its end, and the target passes only when the failed checks of each
# set of runs are exactly those listed for it in eco/revision3/cross: for the revision's testbench its new and
# changed checks, for the release's the checks of a changed rule. The cell models are built from the kit's typical
# Liberty, and the netlist runs with the partitions in RTL.
R3_CROSS_DIR      := $(BUILD)/goby_olu_r3/cross
R3_CROSS_EXPECTED ?= eco/revision3/cross
R3_CROSS_JOBS     ?= 4
R3_CROSS_SRC      := $(BUILD)/goby_olu_r3/src
R3_CROSS_DESIGN   := $(BUILD)/goby_olu_r3/design.json
R3_CROSS_MODELS   := $(wildcard rtl/models/*.sv)
R3_CROSS_CELLS     = $(R3_CROSS_DIR)/cells/cells.v $(R3_CROSS_DIR)/cells/clock_gates.sv
R3_CROSS_NETLIST_CELLS = $(R3_CROSS_DIR)/netlist/cells/cells.v $(R3_CROSS_DIR)/netlist/cells/clock_gates.sv
R3_CROSS_NETLIST  ?= $(BUILD)/goby_olu/synth/goby_olu.v

R3_CROSS_COMPARE = python3 scripts/r3_cross.py compare --error-line '$(R3_CROSS_ERROR_LINE)'

.PHONY: r3-bench-cross r3-cross-cells r3-cross-release-rtl r3-cross-revision3-rtl r3-cross-release-synth
r3-bench-cross: r3-cross-release-rtl r3-cross-release-synth r3-cross-revision3-rtl
	status=0; \
	$(R3_CROSS_COMPARE) $(R3_CROSS_DIR)/release_rtl/logs $(R3_CROSS_EXPECTED)/revision3_tb_on_release.txt \
	  --design $(R3_CROSS_DESIGN) --label "revision 3 testbench on release 1.3 RTL" || status=1; \
	$(R3_CROSS_COMPARE) $(R3_CROSS_DIR)/release_synth/logs $(R3_CROSS_EXPECTED)/revision3_tb_on_release.txt \
	  --design $(R3_CROSS_DESIGN) --label "revision 3 testbench on release 1.3 synthesis netlist" || status=1; \
	$(R3_CROSS_COMPARE) $(R3_CROSS_DIR)/revision3_rtl/logs $(R3_CROSS_EXPECTED)/release_tb_on_revision3.txt \
	  --design design.json --label "release 1.3 testbench on revision 3 RTL" || status=1; \
	exit $$status

r3-cross-cells:
	mkdir -p $(R3_CROSS_DIR)
	python3 scripts/r3_cross.py cells --work $(R3_CROSS_DIR)

r3-cross-release-rtl: r3-src r3-cross-cells
	$(call r3_cross_build,$(R3_CROSS_DIR)/release_rtl,$(R3_CROSS_CELLS) $(R3_CROSS_MODELS) \
	  $$(python3 scripts/r3_cross.py files design.json) $(R3_CROSS_SRC)/tb/olu_tb_pkg.sv \
	  $(R3_CROSS_SRC)/tb/goby_olu_tb.sv,$(R3_CROSS_SRC)/tb rtl,$(R3_CROSS_SIM),$(R3_CROSS_SIM_MAKE))
	$(call r3_cross_run,$(R3_CROSS_DIR)/release_rtl,$(R3_CROSS_DESIGN),)

r3-cross-revision3-rtl: r3-src r3-cross-cells
	$(call r3_cross_build,$(R3_CROSS_DIR)/revision3_rtl,$(R3_CROSS_CELLS) $(R3_CROSS_MODELS) \
	  $$(python3 scripts/r3_cross.py files $(R3_CROSS_DESIGN)) tb/olu_tb_pkg.sv tb/goby_olu_tb.sv,tb $(R3_CROSS_SRC)/rtl, \
	  $(R3_CROSS_SIM),$(R3_CROSS_SIM_MAKE))
	$(call r3_cross_run,$(R3_CROSS_DIR)/revision3_rtl,design.json,)

# The netlist copy has its instances renamed where a net has their name.
r3-cross-release-synth: r3-src
	@test -f $(R3_CROSS_NETLIST) || { echo "r3-bench-cross: $(R3_CROSS_NETLIST) is missing, the release's synthesis is needed"; exit 1; }
	mkdir -p $(R3_CROSS_DIR)/netlist
	python3 scripts/r3_cross.py cells --work $(R3_CROSS_DIR)/netlist --netlist $(R3_CROSS_NETLIST)
	$(call r3_cross_build,$(R3_CROSS_DIR)/release_synth,$(R3_CROSS_NETLIST_CELLS) $(R3_CROSS_MODELS) \
	  $(R3_CROSS_DIR)/netlist/goby_olu.v $$(python3 scripts/r3_cross.py files design.json --without-top) \
	  $(R3_CROSS_SRC)/tb/olu_tb_pkg.sv $(R3_CROSS_SRC)/tb/goby_olu_tb.sv,$(R3_CROSS_SRC)/tb rtl, \
	  $(R3_CROSS_NETLIST_SIM),$(R3_CROSS_NETLIST_SIM_MAKE))
	$(call r3_cross_run,$(R3_CROSS_DIR)/release_synth,$(R3_CROSS_DESIGN),$(R3_CROSS_RANDOM_START))
