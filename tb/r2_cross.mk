# REVISION 2 CROSS-RUNS
# The revision's testbench runs on release 1.0, on its RTL and on its synthesis netlist, and the release's testbench
# runs on the revision's RTL. Every test runs to its end, and the target passes only when the failed checks of each
# set of runs are exactly those listed for it in eco/revision2/cross: for the revision's testbench its new and
# changed checks, for the release's the checks of a changed rule. The netlist runs use the kit's cells as built
# from its Liberty, with the partition in RTL.
R2_CROSS_DIR      := $(BUILD)/goby_olu_r2/cross
R2_CROSS_EXPECTED ?= eco/revision2/cross
R2_CROSS_JOBS     ?= 4
R2_CROSS_NETLIST  := $(BUILD)/goby_olu/synth/goby_olu.v
R2_CROSS_DESIGN   := $(BUILD)/goby_olu_r2/design.json
R2_CROSS_MODELS   := $(wildcard rtl/models/*.sv)
R2_CROSS_CELLS     = $(R2_CROSS_DIR)/cells/cells.v $(R2_CROSS_DIR)/cells/clock_gates.sv

.PHONY: r2-bench-cross r2-cross-cells r2-cross-release-rtl r2-cross-release-synth r2-cross-revision2-rtl
r2-bench-cross: r2-cross-release-rtl r2-cross-release-synth r2-cross-revision2-rtl
	status=0; \
	python3 scripts/r2_cross.py compare $(R2_CROSS_DIR)/release_rtl/logs $(R2_CROSS_EXPECTED)/revision2_tb_on_release.txt \
	  --design $(R2_CROSS_DESIGN) --label "revision 2 testbench on release 1.0 RTL" || status=1; \
	python3 scripts/r2_cross.py compare $(R2_CROSS_DIR)/release_synth/logs $(R2_CROSS_EXPECTED)/revision2_tb_on_release.txt \
	  --design $(R2_CROSS_DESIGN) --label "revision 2 testbench on release 1.0 synthesis netlist" || status=1; \
	python3 scripts/r2_cross.py compare $(R2_CROSS_DIR)/revision2_rtl/logs $(R2_CROSS_EXPECTED)/release_tb_on_revision2.txt \
	  --design design.json --label "release 1.0 testbench on revision 2 RTL" || status=1; \
	exit $$status

r2-cross-cells:
	@test -f $(R2_CROSS_NETLIST) || { echo "r2-bench-cross: $(R2_CROSS_NETLIST) is missing, the release's synthesis is needed"; exit 1; }
	mkdir -p $(R2_CROSS_DIR)
	python3 scripts/r2_cross.py cells $(R2_CROSS_NETLIST) --work $(R2_CROSS_DIR)

# The revision's testbench on the release's RTL and netlist
r2-cross-release-rtl: r2-src r2-cross-cells
	$(call r2_cross_build,$(R2_CROSS_DIR)/release_rtl,$(R2_CROSS_CELLS) $(R2_CROSS_MODELS) \
	  $$(python3 scripts/r2_cross.py files design.json) $(R2_SRC)/tb/olu_tb_pkg.sv $(R2_SRC)/tb/goby_olu_tb.sv,$(R2_SRC)/tb rtl)
	$(call r2_cross_run,$(R2_CROSS_DIR)/release_rtl,$(R2_CROSS_DESIGN),)

r2-cross-release-synth: r2-src r2-cross-cells
	$(call r2_cross_build,$(R2_CROSS_DIR)/release_synth,$(R2_CROSS_CELLS) $(R2_CROSS_MODELS) \
	  $(R2_CROSS_DIR)/goby_olu.v $$(python3 scripts/r2_cross.py files design.json --without-top) \
	  $(R2_SRC)/tb/olu_tb_pkg.sv $(R2_SRC)/tb/goby_olu_tb.sv,$(R2_SRC)/tb rtl)
	$(call r2_cross_run,$(R2_CROSS_DIR)/release_synth,$(R2_CROSS_DESIGN),$(R2_CROSS_RANDOM_START))

# The release's testbench on the revision's RTL
r2-cross-revision2-rtl: r2-src r2-cross-cells
	$(call r2_cross_build,$(R2_CROSS_DIR)/revision2_rtl,$(R2_CROSS_CELLS) $(R2_CROSS_MODELS) \
	  $$(python3 scripts/r2_cross.py files $(R2_CROSS_DESIGN)) tb/olu_tb_pkg.sv tb/goby_olu_tb.sv,tb $(R2_SRC)/rtl)
	$(call r2_cross_run,$(R2_CROSS_DIR)/revision2_rtl,design.json,)
