CHECKS_DIR    := $(BUILD)/checks
CHECKS_JOBS   ?= 3
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_SRAM_LEFS := $(CHECK_LEF_DIR)/fakeram_256x64.lef $(CHECK_LEF_DIR)/fakeregfile_128x64.lef
CHECK_SRAM_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv

# NETLISTS UNDER CHECK
# The final netlists once routing has written them, else the latest scan-stitched layout.
# The top's tables are written into its own build folder.
CHECK_TOP_BUILD    ?= $(BUILD)/goby_olu
CHECK_BANK_FINAL   ?= $(BUILD)/olu_bank/final/olu_bank.v
CHECK_TOP_FINAL    ?= $(CHECK_TOP_BUILD)/final/goby_olu.v
CHECK_BANK_PLACED  := $(BUILD)/olu_bank/olu_bank_placed.def
CHECK_TOP_PLACED   := $(CHECK_TOP_BUILD)/placed.def
CHECK_TOP_DEF      ?= $(firstword $(wildcard $(CHECK_TOP_BUILD)/final/goby_olu.def) $(CHECK_TOP_PLACED))
CHECK_BANK_LEF     ?= $(firstword $(wildcard $(BUILD)/olu_bank/views/olu_bank.lef) $(BUILD)/olu_bank/olu_bank_floorplan.lef)
CHECK_BANK_NETLIST ?= $(if $(wildcard $(CHECK_BANK_FINAL)),$(CHECK_BANK_FINAL),$(CHECKS_DIR)/olu_bank_placed.v)
CHECK_TOP_NETLIST  ?= $(if $(wildcard $(CHECK_TOP_FINAL)),$(CHECK_TOP_FINAL),$(CHECKS_DIR)/goby_olu_placed.v)

$(CHECKS_DIR)/olu_bank_placed.v: $(CHECK_BANK_PLACED) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_NETLIST=$@ CHECK_EXTRA_LEFS="$(CHECK_SRAM_LEFS)" \
	  $(VIEW_TOOL) -no_init -exit scripts/def_netlist.tcl > $(CHECKS_DIR)/olu_bank_netlist.log 2>&1

$(CHECKS_DIR)/goby_olu_placed.v: $(CHECK_TOP_PLACED) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_NETLIST=$@ CHECK_EXTRA_LEFS="$(CHECK_SRAM_LEFS) $(CHECK_BANK_LEF)" \
	  $(VIEW_TOOL) -no_init -exit scripts/def_netlist.tcl > $(CHECKS_DIR)/goby_olu_netlist.log 2>&1

# CHAIN TABLES
.PHONY: checks-chains checks-bank-chains checks-top-chains
checks-chains: checks-bank-chains checks-top-chains

checks-bank-chains: $(CHECK_BANK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/scan_chains.py $(CHECK_BANK_NETLIST) --top olu_bank --chains 16 \
	  --out $(BUILD)/olu_bank/chains.tsv --groups $(BUILD)/olu_bank/stagger_groups.tsv \
	  | tee $(CHECKS_DIR)/bank_chains.log

checks-top-chains: $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/scan_chains.py $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) --top goby_olu --chains 169 \
	  --out $(CHECK_TOP_BUILD)/chains.tsv --groups $(CHECK_TOP_BUILD)/stagger_groups.tsv \
	  | tee $(CHECKS_DIR)/top_chains.log

# SHIFT SIMULATION
.PHONY: checks-shift checks-bank-shift checks-top-shift
checks-shift: checks-bank-shift checks-top-shift

checks-bank-shift: checks-bank-chains
	set -o pipefail; python3 scripts/scan_shift.py $(CHECK_BANK_NETLIST) --top olu_bank \
	  --chains $(BUILD)/olu_bank/chains.tsv --models $(CHECK_SRAM_MODELS) \
	  --work $(CHECKS_DIR)/shift_bank --threads $(CHECKS_JOBS) | tee $(CHECKS_DIR)/bank_shift.log

checks-top-shift: checks-top-chains
	set -o pipefail; python3 scripts/scan_shift.py $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) --top goby_olu \
	  --chains $(CHECK_TOP_BUILD)/chains.tsv --models $(CHECK_SRAM_MODELS) \
	  --work $(CHECKS_DIR)/shift_top --threads $(CHECKS_JOBS) | tee $(CHECKS_DIR)/top_shift.log

# FLAT TIMING AND CLOCKS
# Both read only the final netlists and the parasitics that each level's sign-off run
# extracted from the same layout, SS.spef at the slow corner and FF.spef at the fast one.
# They fail while any of these is missing or a run's report names another layout. Both
# also read the layout flow's own SPEF, whose figures are shown beside and take no part
# in the verdict.
CHECK_BANK_SIGNOFF ?= $(BUILD)/signoff/olu_bank
CHECK_TOP_SIGNOFF  ?= $(BUILD)/signoff/$(notdir $(CHECK_TOP_BUILD))
CHECK_BANK_DEF     ?= $(BUILD)/olu_bank/final/olu_bank.def
CHECK_TOP_SPEF  ?= $(CHECK_TOP_BUILD)/final/goby_olu.spef
CHECK_BANK_SPEF ?= $(BUILD)/olu_bank/final/olu_bank.spef
CHECK_SDC_DIR   ?= constraints/goby_olu
CHECK_FLAT_VIEWS = --top-netlist $(CHECK_TOP_FINAL) --top-def $(CHECK_TOP_DEF) --top-signoff $(CHECK_TOP_SIGNOFF) \
  --block-netlist $(CHECK_BANK_FINAL) --block-def $(CHECK_BANK_DEF) --block-signoff $(CHECK_BANK_SIGNOFF) \
  --flow-top-spef $(CHECK_TOP_SPEF) --flow-block-spef $(CHECK_BANK_SPEF) --sdc-dir $(CHECK_SDC_DIR) --jobs $(CHECKS_JOBS)

.PHONY: checks-flat-timing checks-clocks
checks-flat-timing:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/flat_timing.py $(CHECK_FLAT_VIEWS) --work $(CHECKS_DIR)/flat_timing | tee $(CHECKS_DIR)/flat_timing.log

checks-clocks:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/clock_measure.py $(CHECK_FLAT_VIEWS) --work $(CHECKS_DIR)/clocks | tee $(CHECKS_DIR)/clocks.log

# LEVEL CHECKS
.PHONY: checks-levels
checks-levels: checks-top-chains
	set -o pipefail; python3 scripts/level_checks.py --vt olu_bank=$(CHECK_BANK_NETLIST) --vt goby_olu=$(CHECK_TOP_NETLIST) \
	  --chains $(CHECK_TOP_BUILD)/chains.tsv --floorplan $(BUILD)/olu_bank/olu_bank_floorplan.def \
	  --top-def $(CHECK_TOP_DEF) \
	  --lef $(addprefix $(CHECK_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	    asap7sc7p5t_28_L_1x_220121a.lef) $(CHECK_SRAM_LEFS) $(CHECK_BANK_LEF) | tee $(CHECKS_DIR)/levels.log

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

# Copies of the final netlists with one spare flop taken out, which the chain
# tracer and the cell count must refuse for the island left without its flop.
# A crash would pass the negation too, so each log must also hold that reason.
CHECK_SPARE_DIR := $(CHECKS_DIR)/spare_removed
CHECK_SPARE_MISS := spare registers: island [a-z]*[0-9]* holds 0 spare registers, one expected

.PHONY: checks-spare-flop-removed
checks-spare-flop-removed: $(CHECK_BANK_NETLIST)
	@mkdir -p $(CHECK_SPARE_DIR)
	python3 checks/remove_spare_flop.py $(CHECK_BANK_NETLIST) $(CHECK_SPARE_DIR)/olu_bank.v
	! python3 scripts/scan_chains.py $(CHECK_SPARE_DIR)/olu_bank.v --top olu_bank --chains 16 \
	  --out $(CHECK_SPARE_DIR)/bank_chains.tsv --groups $(CHECK_SPARE_DIR)/bank_groups.tsv > $(CHECK_SPARE_DIR)/bank_chains.log
	grep -q "^miss: $(CHECK_SPARE_MISS)$$" $(CHECK_SPARE_DIR)/bank_chains.log
	python3 checks/remove_spare_flop.py $(CHECK_TOP_FINAL) $(CHECK_SPARE_DIR)/goby_olu.v
	! python3 scripts/scan_chains.py $(CHECK_SPARE_DIR)/goby_olu.v $(CHECK_BANK_NETLIST) --top goby_olu --chains 169 \
	  --out $(CHECK_SPARE_DIR)/top_chains.tsv --groups $(CHECK_SPARE_DIR)/top_groups.tsv > $(CHECK_SPARE_DIR)/top_chains.log
	grep -q "^miss: $(CHECK_SPARE_MISS)$$" $(CHECK_SPARE_DIR)/top_chains.log
	! python3 scripts/cell_count.py $(CHECK_SPARE_DIR)/goby_olu.v > $(CHECK_SPARE_DIR)/cell_count.log
	grep -q "^FAIL: $(CHECK_SPARE_MISS)$$" $(CHECK_SPARE_DIR)/cell_count.log

# ALL
.PHONY: checks
checks: checks-tests checks-chains checks-shift checks-reset checks-flat-timing checks-clocks checks-levels \
  checks-cells checks-spares checks-over-partition-wires checks-spare-flop-removed
