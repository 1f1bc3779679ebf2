CHECKS_DIR    := $(BUILD)/checks
CHECKS_JOBS   ?= 3
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_SRAM_LEFS := $(CHECK_LEF_DIR)/fakeram_256x64.lef $(CHECK_LEF_DIR)/fakeregfile_128x64.lef
CHECK_SRAM_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv

# NETLISTS UNDER CHECK
# The final netlists once routing has written them, else the latest scan-stitched layout.
CHECK_BANK_FINAL   ?= $(BUILD)/olu_bank/final/olu_bank.v
CHECK_TOP_FINAL    ?= $(BUILD)/goby_olu/final/goby_olu.v
CHECK_BANK_PLACED  := $(BUILD)/olu_bank/olu_bank_placed.def
CHECK_TOP_PLACED   := $(BUILD)/goby_olu/placed.def
CHECK_TOP_DEF      ?= $(firstword $(wildcard $(BUILD)/goby_olu/final/goby_olu.def) $(CHECK_TOP_PLACED))
CHECK_BANK_LEF     ?= $(firstword $(wildcard $(BUILD)/olu_bank/views/olu_bank.lef) $(BUILD)/olu_bank/olu_bank_floorplan.lef)
CHECK_BANK_NETLIST ?= $(if $(wildcard $(CHECK_BANK_FINAL)),$(CHECK_BANK_FINAL),$(CHECKS_DIR)/olu_bank_placed.v)
CHECK_TOP_NETLIST  ?= $(if $(wildcard $(CHECK_TOP_FINAL)),$(CHECK_TOP_FINAL),$(CHECKS_DIR)/goby_olu_placed.v)
CHECK_TABLE_DIR    := $(BUILD)/goby_olu
CHECK_DESIGN       := design.json
CHECK_RESET_VALUES :=

# REVISION 2
# The revision's top is an ECO on the routed release, so only its final files are
# checked, and they must exist. Its partition is the release's, so the partition's
# own checks are not repeated. Every RTL file the revision's checks read is its
# patched copy.
R2_CHECKS_DIR        := $(CHECKS_DIR)/r2
R2_CHECK_TOP_FINAL   ?= $(BUILD)/goby_olu_r2/final/goby_olu.v
R2_CHECK_TOP_SPEF    ?= $(BUILD)/goby_olu_r2/final/goby_olu.spef
R2_CHECK_TOP_DEF     ?= $(BUILD)/goby_olu_r2/final/goby_olu.def
R2_CHECK_TOP_NETLIST  = $(R2_CHECK_TOP_FINAL)
R2_CHECK_TABLE_DIR   := $(BUILD)/goby_olu_r2
R2_CHECK_DESIGN      := $(BUILD)/goby_olu_r2/design.json
R2_CHECK_SRAM_MODELS := $(addprefix $(BUILD)/goby_olu_r2/src/,$(CHECK_SRAM_MODELS))
R2_RESET_XCHECK_DIR   = $(R2_CHECKS_DIR)/reset

# The four-state check reads back the ID and the flush timeout after reset. The bench
# holds the release's values, and revision 2 changes both (Goby-OLU interface,
# section Register map).
R2_CHECK_RESET_VALUES := "ID_VALUE=32'h4F4C_0002" FLUSH_TIMEOUT_RESET=32

$(CHECKS_DIR)/olu_bank_placed.v: $(CHECK_BANK_PLACED) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_NETLIST=$@ CHECK_EXTRA_LEFS="$(CHECK_SRAM_LEFS)" \
	  $(VIEW_TOOL) -no_init -exit scripts/def_netlist.tcl > $(CHECKS_DIR)/olu_bank_netlist.log 2>&1

$(CHECKS_DIR)/goby_olu_placed.v: $(CHECK_TOP_PLACED) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_NETLIST=$@ CHECK_EXTRA_LEFS="$(CHECK_SRAM_LEFS) $(CHECK_BANK_LEF)" \
	  $(VIEW_TOOL) -no_init -exit scripts/def_netlist.tcl > $(CHECKS_DIR)/goby_olu_netlist.log 2>&1

# CHAIN TABLES
.PHONY: checks-chains checks-bank-chains
checks-chains: checks-bank-chains checks-top-chains

checks-bank-chains: $(CHECK_BANK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/scan_chains.py $(CHECK_BANK_NETLIST) --top olu_bank --chains 16 \
	  --out $(BUILD)/olu_bank/chains.tsv --groups $(BUILD)/olu_bank/stagger_groups.tsv \
	  | tee $(CHECKS_DIR)/bank_chains.log

# SHIFT SIMULATION
.PHONY: checks-shift checks-bank-shift
checks-shift: checks-bank-shift checks-top-shift

checks-bank-shift: checks-bank-chains
	set -o pipefail; python3 scripts/scan_shift.py $(CHECK_BANK_NETLIST) --top olu_bank \
	  --chains $(BUILD)/olu_bank/chains.tsv --models $(CHECK_SRAM_MODELS) \
	  --work $(CHECKS_DIR)/shift_bank --threads $(CHECKS_JOBS) | tee $(CHECKS_DIR)/bank_shift.log

# FLAT TIMING AND CLOCKS
# Both read only the final netlists and parasitics, and fail while any is missing.
CHECK_TOP_SPEF  ?= $(BUILD)/goby_olu/final/goby_olu.spef
CHECK_BANK_SPEF ?= $(BUILD)/olu_bank/final/olu_bank.spef
check_flat_views = --top-netlist $($(1)CHECK_TOP_FINAL) --top-spef $($(1)CHECK_TOP_SPEF) \
  --block-netlist $(CHECK_BANK_FINAL) --block-spef $(CHECK_BANK_SPEF) --jobs $(CHECKS_JOBS)

# TOP CHECKS OF EACH REVISION
# $(1) prefixes the targets and $(2) the revision's variables: empty for release 1.0,
# r2- and R2_ for revision 2.
define top_checks
.PHONY: $(1)checks-top-chains $(1)checks-top-shift $(1)checks-flat-timing $(1)checks-clocks $(1)checks-levels

$(1)checks-top-chains: $$($(2)CHECK_TOP_NETLIST) $$(CHECK_BANK_NETLIST)
	@mkdir -p $$($(2)CHECKS_DIR) $$($(2)CHECK_TABLE_DIR)
	set -o pipefail; python3 scripts/scan_chains.py $$($(2)CHECK_TOP_NETLIST) $$(CHECK_BANK_NETLIST) --top goby_olu --chains 169 \
	  --out $$($(2)CHECK_TABLE_DIR)/chains.tsv --groups $$($(2)CHECK_TABLE_DIR)/stagger_groups.tsv \
	  | tee $$($(2)CHECKS_DIR)/top_chains.log

$(1)checks-top-shift: $(1)checks-top-chains
	set -o pipefail; python3 scripts/scan_shift.py $$($(2)CHECK_TOP_NETLIST) $$(CHECK_BANK_NETLIST) --top goby_olu \
	  --chains $$($(2)CHECK_TABLE_DIR)/chains.tsv --models $$($(2)CHECK_SRAM_MODELS) \
	  --work $$($(2)CHECKS_DIR)/shift_top --threads $$(CHECKS_JOBS) | tee $$($(2)CHECKS_DIR)/top_shift.log

$(1)checks-flat-timing:
	@mkdir -p $$($(2)CHECKS_DIR)
	set -o pipefail; python3 scripts/flat_timing.py $$(call check_flat_views,$(2)) --work $$($(2)CHECKS_DIR)/flat_timing | tee $$($(2)CHECKS_DIR)/flat_timing.log

$(1)checks-clocks:
	@mkdir -p $$($(2)CHECKS_DIR)
	set -o pipefail; python3 scripts/clock_measure.py $$(call check_flat_views,$(2)) --work $$($(2)CHECKS_DIR)/clocks | tee $$($(2)CHECKS_DIR)/clocks.log

$(1)checks-levels: $(1)checks-top-chains
	set -o pipefail; python3 scripts/level_checks.py --vt olu_bank=$$(CHECK_BANK_NETLIST) --vt goby_olu=$$($(2)CHECK_TOP_NETLIST) \
	  --chains $$($(2)CHECK_TABLE_DIR)/chains.tsv --floorplan $$(BUILD)/olu_bank/olu_bank_floorplan.def \
	  --top-def $$($(2)CHECK_TOP_DEF) \
	  --lef $$(addprefix $$(CHECK_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	    asap7sc7p5t_28_L_1x_220121a.lef) $$(CHECK_SRAM_LEFS) $$(CHECK_BANK_LEF) | tee $$($(2)CHECKS_DIR)/levels.log
endef

$(eval $(call top_checks,,))
$(eval $(call top_checks,r2-,R2_))

# TESTS OF THE CHECKS
.PHONY: checks-tests
checks-tests:
	python3 -m pytest -q tests/test_checks.py

# A broken copy of the partition netlist, in which one flop of chain 5 takes its
# scan input from rst_n. The chain tracer and the shift simulation must fail on it.
CHECK_BROKEN_DIR := $(CHECKS_DIR)/broken

.PHONY: checks-broken-chain
checks-broken-chain: checks-bank-chains
	@mkdir -p $(CHECK_BROKEN_DIR)
	python3 checks/break_chain.py $(CHECK_BANK_NETLIST) $(BUILD)/olu_bank/chains.tsv $(CHECK_BROKEN_DIR)/olu_bank.v
	! python3 scripts/scan_chains.py $(CHECK_BROKEN_DIR)/olu_bank.v --top olu_bank --chains 16 \
	  --out $(CHECK_BROKEN_DIR)/chains.tsv --groups $(CHECK_BROKEN_DIR)/groups.tsv
	! python3 scripts/scan_shift.py $(CHECK_BROKEN_DIR)/olu_bank.v --top olu_bank \
	  --chains $(BUILD)/olu_bank/chains.tsv --models $(CHECK_SRAM_MODELS) \
	  --work $(CHECK_BROKEN_DIR)/shift --threads $(CHECKS_JOBS)

# ALL
.PHONY: checks r2-checks
checks: checks-tests checks-chains checks-shift checks-reset checks-flat-timing checks-clocks checks-levels

r2-checks: checks-tests r2-checks-top-chains r2-checks-top-shift r2-checks-reset r2-checks-flat-timing r2-checks-clocks \
  r2-checks-levels
