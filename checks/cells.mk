# CELL COUNT OF THE TOP
# The hold bounds are set for the next release, so the check fails on release 1.1's
# layout. The netlist is not a prerequisite, to avoid starting the layout, and the
# count fails when it is missing.
CELL_COUNT_MAX_HOLD      ?= 5000
CELL_COUNT_MAX_HOLD_SCAN ?= 1000

.PHONY: checks-cells checks-cells-broken
checks-cells:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/cell_count.py $(CHECK_TOP_FINAL) --max-hold $(CELL_COUNT_MAX_HOLD) \
	  --max-hold-scan $(CELL_COUNT_MAX_HOLD_SCAN) --json $(CHECKS_DIR)/cell_count.json | tee $(CHECKS_DIR)/cell_count.log

# A copy of the final netlist cut off halfway, which the count must refuse. A crash
# would pass the negation too, so the log must also hold the script's own error.
CELL_COUNT_BROKEN_DIR := $(CHECKS_DIR)/cells_broken

checks-cells-broken:
	@mkdir -p $(CELL_COUNT_BROKEN_DIR)
	lines=$$(wc -l < $(CHECK_TOP_FINAL)) && head -n $$((lines / 2)) $(CHECK_TOP_FINAL) > $(CELL_COUNT_BROKEN_DIR)/goby_olu.v
	! python3 scripts/cell_count.py $(CELL_COUNT_BROKEN_DIR)/goby_olu.v > $(CELL_COUNT_BROKEN_DIR)/cell_count.log
	grep -q "^ERROR: " $(CELL_COUNT_BROKEN_DIR)/cell_count.log
