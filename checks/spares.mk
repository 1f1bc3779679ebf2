# SPARE CELLS
# Both levels are read from their final DEF and netlist. These are not prerequisites, to
# avoid starting the layout, and the check fails when either is missing.
SPARE_KIT_LEFS := $(addprefix $(CHECK_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef) $(CHECK_SRAM_LEFS)
SPARE_BANK_DEF     := $(BUILD)/olu_bank/final/olu_bank.def
SPARE_BANK_NETLIST := $(BUILD)/olu_bank/final/olu_bank.v
SPARE_TOP_DEF      := $(CHECK_TOP_BUILD)/final/goby_olu.def
SPARE_TOP_NETLIST  := $(CHECK_TOP_BUILD)/final/goby_olu.v
BANK_SPARE_ISLANDS := $(shell sed -n 's/^export BANK_SPARE_ISLANDS *= *//p' flow/olu_bank/config.mk)
TOP_SPARE_ISLANDS  := $(shell sed -n 's/^export TOP_SPARE_ISLANDS *= *//p' flow/goby_olu/config.mk)
SPARE_REACH_UM     ?= 25.0

# The ECO's list of the top's rewired spare pins, for a revision made with spare cells.
SPARE_REWIRED      ?=

SPARE_BANK_CHECK = python3 scripts/spare_check.py --netlist $(SPARE_BANK_NETLIST) --lef $(SPARE_KIT_LEFS) \
  --level olu_bank --islands $(BANK_SPARE_ISLANDS) --limit $(SPARE_REACH_UM)

.PHONY: checks-spares checks-bank-spares checks-top-spares
checks-spares: checks-bank-spares checks-top-spares

checks-bank-spares:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(SPARE_BANK_CHECK) --def $(SPARE_BANK_DEF) \
	  --out $(BUILD)/olu_bank/spares.tsv --islands-out $(BUILD)/olu_bank/spare_islands.tsv \
	  | tee $(CHECKS_DIR)/bank_spares.log

checks-top-spares:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/spare_check.py --def $(SPARE_TOP_DEF) --netlist $(SPARE_TOP_NETLIST) \
	  --lef $(SPARE_KIT_LEFS) $(CHECK_BANK_LEF) --level goby_olu --islands $(TOP_SPARE_ISLANDS) --limit $(SPARE_REACH_UM) \
	  --out $(CHECK_TOP_BUILD)/spares.tsv --islands-out $(CHECK_TOP_BUILD)/spare_islands.tsv$(if $(SPARE_REWIRED), --rewired $(SPARE_REWIRED)) \
	  | tee $(CHECKS_DIR)/top_spares.log

# Copies of the partition's final DEF with one spare removed, one spare added, every spare
# moved to the lower left corner of the core, and the file cut off halfway. The edits
# expect each spare's component statement on one line, as the layout tool writes it. A
# crash would pass the negation too, so each log must also hold the check's own message.
SPARES_BROKEN_DIR := $(CHECKS_DIR)/spares_broken
SPARE_VICTIM      := spare_g4_nand1

# A copy of the top's final netlist with input A of one spare moved from its tie-low net
# onto a port, checked with an empty list of rewired pins and with one that names only
# the other input. The check reads connections from the netlist alone, so the top's final
# DEF is read as it is. With the pin listed, the same copy must pass.
SPARE_REWIRE_VICTIM := spare_sp01_nand1
SPARE_REWIRE_TIE    := spare_sp01_lo
SPARE_REWIRE_NET    := launch_ready
SPARE_REWIRE_MISS   := netlist: spare $(SPARE_REWIRE_VICTIM) pin A is on $(SPARE_REWIRE_NET), not $(SPARE_REWIRE_TIE), and is not in the rewired list
SPARE_REWIRE_CHECK   = python3 scripts/spare_check.py --def $(SPARE_TOP_DEF) --netlist $(SPARES_BROKEN_DIR)/rewired.v \
  --lef $(SPARE_KIT_LEFS) $(CHECK_BANK_LEF) --level goby_olu --islands $(TOP_SPARE_ISLANDS) --limit $(SPARE_REACH_UM)

.PHONY: checks-spares-broken
checks-spares-broken:
	@mkdir -p $(SPARES_BROKEN_DIR)
	awk -v name=$(SPARE_VICTIM) '$$1 == "-" && $$2 == name { next } { print }' $(SPARE_BANK_DEF) \
	  | awk '$$1 == "COMPONENTS" { $$2 -= 1 } { print }' > $(SPARES_BROKEN_DIR)/removed.def
	! $(SPARE_BANK_CHECK) --def $(SPARES_BROKEN_DIR)/removed.def > $(SPARES_BROKEN_DIR)/removed.log
	grep -q "^miss: island g4: spare $(SPARE_VICTIM) is in the netlist, not in the DEF" $(SPARES_BROKEN_DIR)/removed.log

	awk -v name=$(SPARE_VICTIM) '{ print } $$1 == "-" && $$2 == name { sub(name, "spare_g4_nand2"); print }' \
	  $(SPARE_BANK_DEF) | awk '$$1 == "COMPONENTS" { $$2 += 1 } { print }' > $(SPARES_BROKEN_DIR)/extra.def
	! $(SPARE_BANK_CHECK) --def $(SPARES_BROKEN_DIR)/extra.def > $(SPARES_BROKEN_DIR)/extra.log
	grep -q "^miss: DEF: extra spare spare_g4_nand2" $(SPARES_BROKEN_DIR)/extra.log

	awk '$$1 == "-" && $$2 ~ /^spare_/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 1080 1080 )") } { print }' \
	  $(SPARE_BANK_DEF) > $(SPARES_BROKEN_DIR)/moved.def
	! $(SPARE_BANK_CHECK) --def $(SPARES_BROKEN_DIR)/moved.def > $(SPARES_BROKEN_DIR)/moved.log
	grep -q "^miss: reach [0-9.]* um over" $(SPARES_BROKEN_DIR)/moved.log

	lines=$$(wc -l < $(SPARE_BANK_DEF)) && head -n $$((lines / 2)) $(SPARE_BANK_DEF) > $(SPARES_BROKEN_DIR)/cut.def
	status=0; $(SPARE_BANK_CHECK) --def $(SPARES_BROKEN_DIR)/cut.def > $(SPARES_BROKEN_DIR)/cut.log || status=$$?; \
	  test $$status -eq 2
	grep -q "^ERROR: " $(SPARES_BROKEN_DIR)/cut.log

	sed '/ $(SPARE_REWIRE_VICTIM) (/s/\.A($(SPARE_REWIRE_TIE))/.A($(SPARE_REWIRE_NET))/' $(SPARE_TOP_NETLIST) \
	  > $(SPARES_BROKEN_DIR)/rewired.v
	grep -q " $(SPARE_REWIRE_VICTIM) (.A($(SPARE_REWIRE_NET))" $(SPARES_BROKEN_DIR)/rewired.v
	printf 'instance\tpin\tnet\n' > $(SPARES_BROKEN_DIR)/rewired_none.tsv
	! $(SPARE_REWIRE_CHECK) --rewired $(SPARES_BROKEN_DIR)/rewired_none.tsv > $(SPARES_BROKEN_DIR)/rewired_none.log
	grep -q "^miss: $(SPARE_REWIRE_MISS)$$" $(SPARES_BROKEN_DIR)/rewired_none.log
	printf 'instance\tpin\tnet\n$(SPARE_REWIRE_VICTIM)\tB\t$(SPARE_REWIRE_TIE)\n' > $(SPARES_BROKEN_DIR)/rewired_part.tsv
	! $(SPARE_REWIRE_CHECK) --rewired $(SPARES_BROKEN_DIR)/rewired_part.tsv > $(SPARES_BROKEN_DIR)/rewired_part.log
	grep -q "^miss: $(SPARE_REWIRE_MISS)$$" $(SPARES_BROKEN_DIR)/rewired_part.log
	printf 'instance\tpin\tnet\n$(SPARE_REWIRE_VICTIM)\tA\t$(SPARE_REWIRE_NET)\n' > $(SPARES_BROKEN_DIR)/rewired_all.tsv
	$(SPARE_REWIRE_CHECK) --rewired $(SPARES_BROKEN_DIR)/rewired_all.tsv > $(SPARES_BROKEN_DIR)/rewired_all.log

# WIRING OVER THE PARTITIONS
# A measurement of the top's routed layout for the documents, with no limit. It fails only
# when the DEF cannot be read.
.PHONY: checks-over-partition-wires checks-over-partition-wires-broken
checks-over-partition-wires:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/over_partition_wires.py $(SPARE_TOP_DEF) --lef $(CHECK_BANK_LEF) \
	  | tee $(CHECKS_DIR)/over_partition_wires.log

checks-over-partition-wires-broken:
	@mkdir -p $(SPARES_BROKEN_DIR)
	lines=$$(wc -l < $(SPARE_TOP_DEF)) && head -n $$((lines / 2)) $(SPARE_TOP_DEF) > $(SPARES_BROKEN_DIR)/top_cut.def
	status=0; python3 scripts/over_partition_wires.py $(SPARES_BROKEN_DIR)/top_cut.def --lef $(CHECK_BANK_LEF) \
	  > $(SPARES_BROKEN_DIR)/top_cut.log || status=$$?; test $$status -eq 2
	grep -q "^ERROR: " $(SPARES_BROKEN_DIR)/top_cut.log

# PICTURES OF THE ISLANDS
# Each island's centre with its 25 um reach, over the die and the macros, from the tables
# that checks-spares wrote. The pictures are committed under runs/.
SPARE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: spare-maps
spare-maps:
	$(SPARE_PYTHON) scripts/spare_map.py $(BUILD)/olu_bank/spare_islands.tsv $(SPARE_BANK_DEF) runs/olu_bank/spares.png \
	  --width 500 --block fakeregfile_128x64 8.36 33.6 --block fakeram_256x64 16.72 42 --reach $(SPARE_REACH_UM)
	$(SPARE_PYTHON) scripts/spare_map.py $(CHECK_TOP_BUILD)/spare_islands.tsv $(SPARE_TOP_DEF) runs/goby_olu/spares.png \
	  --block olu_bank 68.04 100.98 --reach $(SPARE_REACH_UM)
