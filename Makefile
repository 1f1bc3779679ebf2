.DEFAULT_GOAL := all
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

include tools/tools.mk
-include model/model.mk
-include flow/olu_bank.mk
-include flow/goby_olu.mk
-include flow/goby_olu_views.mk
-include flow/goby_olu_lef_compare.mk
-include flow/grade_1ghz.mk
-include checks/checks.mk
-include checks/cells.mk
-include checks/spares.mk
-include checks/grade_1ghz.mk

.PHONY: all
all: bank-place top-place

# SIGN-OFF INPUTS
signoff/goby_olu.power.toml: flow/goby_olu/bumps.tsv scripts/power_sources.py
	python3 scripts/power_sources.py $< $@

# CHECKS RUN BY CI
.PHONY: check check-tests check-function check-flow check-early
check: check-tests check-function check-flow check-early

check-tests:
	python3 -m pytest -q tests

# The 1 GHz grade's configurations run the same bench at the grade's clock.
check-function: grade-design
	signoff run signoff/olu_bank.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/olu_bank.function
	signoff run signoff/goby_olu.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/goby_olu.function
	signoff run signoff/olu_bank_1ghz.toml --only lock,design,bench --out $(BUILD)/ci/olu_bank_1ghz.function
	signoff run signoff/goby_olu_1ghz.toml --only lock,design,bench --out $(BUILD)/ci/goby_olu_1ghz.function

check-flow: bank-check bank-equiv

# The grade's top is synthesized on the grade partition's views, so that partition is laid out to its views first.
check-early: bank-place top-synth grade-design
	signoff run signoff/olu_bank.toml --early $(BUILD)/olu_bank/olu_bank_placed.def --out $(BUILD)/ci/olu_bank.early
	signoff run signoff/goby_olu.toml --early $(BUILD)/goby_olu/synth/goby_olu.v --out $(BUILD)/ci/goby_olu.early
	$(MAKE) --no-print-directory grade-bank-place
	signoff run signoff/olu_bank_1ghz.toml --early $(BUILD)/olu_bank_1ghz/olu_bank_placed.def --out $(BUILD)/ci/olu_bank_1ghz.early
	$(MAKE) --no-print-directory grade-bank-views
	$(MAKE) --no-print-directory grade-top-synth
	signoff run signoff/goby_olu_1ghz.toml --early $(BUILD)/goby_olu_1ghz/synth/goby_olu.v --out $(BUILD)/ci/goby_olu_1ghz.early

# HAND-OFF
# For both levels: GDS, DEF, LEF, Liberty at each corner, the final netlist, the sign-off run's SPEF at each corner,
# the SDC of every mode, the chain, stagger-group and spare tables, and the worst drop per rail with a map for both
# IR workloads. Two grades are handed off, each in a folder of its own, both laid out from the same RTL. The stages
# are brought up to date, each grade's views checked and the 1 GHz grade's abstracts compared with the 900 MHz
# grade's first. Each manifest lists every file with the run that made it, the commit, the grade and the revision,
# and the collection fails when an input is missing or a sign-off run read another layout than the one handed off.
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
GRADE_HANDOFF_CONSTRAINTS = $(foreach level,olu_bank goby_olu,$(foreach folder,$(level)_1ghz grade_1ghz $(level) common,\
  --constraints $(level)=constraints/$(folder)))

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory bank-final bank-views
	$(MAKE) --no-print-directory top-final top-views checks-bank-chains checks-bank-spares
	$(MAKE) --no-print-directory checks-top-chains checks-top-spares
	$(MAKE) --no-print-directory top-views-check
	$(MAKE) --no-print-directory grade-design grade-bank-views
	$(MAKE) --no-print-directory grade-top-views
	$(MAKE) --no-print-directory checks-grade CHECKS_GRADE_GOALS="checks-chains checks-spares"
	$(MAKE) --no-print-directory grade-views-check grade-lef-compare
	rm -rf $(HANDOFF)
	python3 scripts/handoff_manifest.py --out $(HANDOFF)/grade_900mhz --bank-build $(BUILD)/olu_bank \
	  --top-build $(BUILD)/goby_olu --signoff $(HANDOFF_SIGNOFF) --bank-run olu_bank --top-run goby_olu \
	  --grade "900 MHz" --revision "olu_bank=revision 3" --revision "goby_olu=revision 3"
	python3 scripts/handoff_manifest.py --out $(HANDOFF)/grade_1ghz --bank-build $(GRADE_BANK_DIR) \
	  --top-build $(GRADE_TOP_DIR) --signoff $(HANDOFF_SIGNOFF) --bank-run olu_bank_1ghz --top-run goby_olu_1ghz \
	  --grade "1 GHz" $(GRADE_HANDOFF_CONSTRAINTS) \
	  --revision "olu_bank=revision 3, laid out for the grade" --revision "goby_olu=revision 3, laid out for the grade"

# SIGN-OFF OF EVERY LEVEL
# The partition first, since the top's levels check needs its passing run on the same GDS and RTL, then the top,
# and the 1 GHz grade, partition and top. The shift workload's power and IR drop run apart at each level, and each
# top counts each partition at the power of the partition's own shift run. The whole runs write their figures to
# runs/signoff.csv, which is committed after a release run. The project's checks run on both tops, the 900 MHz
# top's beside the grade's sign-off. Every step runs, and the target fails if any of them failed.
SHIFT_WORKLOAD := test=shift +period_ns=10
BLOCK_SHIFT_POWER := $(BUILD)/signoff/goby_olu.block_power_shift.toml
GRADE_BLOCK_SHIFT_POWER := $(BUILD)/signoff/goby_olu_1ghz.block_power_shift.toml
TOP_CHECKS := $(BUILD)/checks_900mhz

# The top's flow reads the partition's views only where they exist when make starts, so the partition is built
# by a make of its own first.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory bank-final bank-views
	$(MAKE) --no-print-directory top-final signoff/goby_olu.power.toml
	$(MAKE) --no-print-directory grade-design grade-bank-views
	$(MAKE) --no-print-directory grade-top-views
	status=0; \
	signoff run signoff/olu_bank.toml -j 8 --record --out $(BUILD)/signoff/olu_bank || status=1; \
	signoff run signoff/olu_bank.toml -j 8 -D workload=shift --only power,ir --out $(BUILD)/signoff/olu_bank.shift || status=1; \
	signoff run signoff/goby_olu.toml -j 8 --record --out $(BUILD)/signoff/goby_olu || status=1; \
	python3 scripts/block_power.py $(BUILD)/signoff/olu_bank.shift/report.json $(BLOCK_SHIFT_POWER) \
	  --block olu_bank --workload "$(SHIFT_WORKLOAD)" || status=1; \
	signoff run signoff/goby_olu.toml -j 8 -D workload=shift -D block_power=$(BLOCK_SHIFT_POWER) \
	  --only power,ir --out $(BUILD)/signoff/goby_olu.shift || status=1; \
	{ status=0; \
	  $(MAKE) --no-print-directory checks || status=1; \
	  echo $$status > $(TOP_CHECKS).status; } > $(TOP_CHECKS).log 2>&1 & \
	signoff run signoff/olu_bank_1ghz.toml -j 8 --record --out $(BUILD)/signoff/olu_bank_1ghz || status=1; \
	signoff run signoff/olu_bank_1ghz.toml -j 8 -D power=signoff/olu_bank.power_shift.toml --only power,ir \
	  --out $(BUILD)/signoff/olu_bank_1ghz.shift || status=1; \
	python3 scripts/block_power.py $(BUILD)/signoff/olu_bank_1ghz.shift/report.json $(GRADE_BLOCK_SHIFT_POWER) \
	  --block olu_bank --workload "$(SHIFT_WORKLOAD)" || status=1; \
	signoff run signoff/goby_olu_1ghz.toml -j 8 --record --out $(BUILD)/signoff/goby_olu_1ghz || status=1; \
	signoff run signoff/goby_olu_1ghz.toml -j 8 -D power=signoff/goby_olu.power_shift.toml \
	  -D block_power=$(GRADE_BLOCK_SHIFT_POWER) --only power,ir --out $(BUILD)/signoff/goby_olu_1ghz.shift || status=1; \
	$(MAKE) --no-print-directory checks-grade || status=1; \
	wait; cat $(TOP_CHECKS).log; \
	test "$$(cat $(TOP_CHECKS).status 2>/dev/null)" = 0 || status=1; \
	exit $$status
