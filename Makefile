.DEFAULT_GOAL := all
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/olu_bank.mk
-include flow/goby_olu.mk
-include flow/goby_olu_views.mk
-include flow/goby_olu_lef_compare.mk
-include flow/goby_olu_r3.mk
-include checks/checks.mk
-include checks/cells.mk
-include checks/spares.mk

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

# Revision 3's testbench runs on its patched copies of the RTL and testbench.
check-function: r3-src
	signoff run signoff/olu_bank.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/olu_bank.function
	signoff run signoff/goby_olu.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/goby_olu.function
	signoff run signoff/goby_olu_r3.toml --only lock,design,bench --out $(BUILD)/ci/goby_olu_r3.function

check-flow: bank-check bank-equiv

check-early: bank-place top-synth
	signoff run signoff/olu_bank.toml --early $(BUILD)/olu_bank/olu_bank_placed.def --out $(BUILD)/ci/olu_bank.early
	signoff run signoff/goby_olu.toml --early $(BUILD)/goby_olu/synth/goby_olu.v --out $(BUILD)/ci/goby_olu.early

# HAND-OFF
# For both levels: GDS, DEF, LEF, Liberty at each corner, the final netlist, the sign-off run's SPEF at each corner,
# the SDC of every mode, the chain, stagger-group and spare tables, and the worst drop per rail with a map for both
# IR workloads. Release 1.4 hands off revision 3's top with release 1.3's partition. The stages are brought up to
# date, the revision's views checked and its abstract compared with release 1.3's first. The manifest lists each
# file with the run that made it, the commit and the revision, and the collection fails when an input is missing
# or a sign-off run read another layout than the one handed off.
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory bank-final bank-views
	$(MAKE) --no-print-directory top-final top-views r3-src r3-final r3-views checks-bank-chains checks-bank-spares
	$(MAKE) --no-print-directory checks-top-chains checks-top-spares $(CHECKS_R3_VARIABLES)
	$(MAKE) --no-print-directory r3-views-check r3-lef-compare
	python3 scripts/handoff_manifest.py --out $(HANDOFF) --bank-build $(BUILD)/olu_bank --top-build $(BUILD)/goby_olu_r3 \
	  --signoff $(HANDOFF_SIGNOFF) --top-run goby_olu_r3 \
	  --revision "olu_bank=revision 2, release 1.3's partition" --revision "goby_olu=revision 3"

# SIGN-OFF OF EVERY LEVEL
# The partition first, since the top's levels check needs its passing run on the same GDS and RTL. Then release
# 1.3's top, and revision 3's top, which the metal-only ECO makes from release 1.3's routed top. The shift
# workload's power and IR drop run apart at each level, and each top counts each partition at the power of the
# partition's own shift run. The whole runs write their figures to runs/signoff.csv, which is committed after a
# release run. The project's checks run on both tops, and each revision's testbench on the other's RTL. Every step
# runs, and the target fails if any of them failed.
SHIFT_WORKLOAD := test=shift +period_ns=10
BLOCK_SHIFT_POWER := $(BUILD)/signoff/goby_olu.block_power_shift.toml

# The top's flow reads the partition's views only where they exist when make starts, so the partition is built
# by a make of its own first.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory bank-final bank-views
	$(MAKE) --no-print-directory top-final signoff/goby_olu.power.toml
	$(MAKE) --no-print-directory r3-src r3-final r3-report
	status=0; \
	signoff run signoff/olu_bank.toml -j 8 --record --out $(BUILD)/signoff/olu_bank || status=1; \
	signoff run signoff/olu_bank.toml -j 8 -D workload=shift --only power,ir --out $(BUILD)/signoff/olu_bank.shift || status=1; \
	signoff run signoff/goby_olu.toml -j 8 --record --out $(BUILD)/signoff/goby_olu || status=1; \
	python3 scripts/block_power.py $(BUILD)/signoff/olu_bank.shift/report.json $(BLOCK_SHIFT_POWER) \
	  --block olu_bank --workload "$(SHIFT_WORKLOAD)" || status=1; \
	signoff run signoff/goby_olu.toml -j 8 -D workload=shift -D block_power=$(BLOCK_SHIFT_POWER) \
	  --only power,ir --out $(BUILD)/signoff/goby_olu.shift || status=1; \
	signoff run signoff/goby_olu_r3.toml -j 8 --record --out $(BUILD)/signoff/goby_olu_r3 || status=1; \
	signoff run signoff/goby_olu_r3.toml -j 8 -D workload=shift -D block_power=$(BLOCK_SHIFT_POWER) \
	  --only power,ir --out $(BUILD)/signoff/goby_olu_r3.shift || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-revision3 || status=1; \
	$(MAKE) --no-print-directory r3-bench-cross || status=1; \
	exit $$status
