.DEFAULT_GOAL := all
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/olu_bank.mk
-include flow/goby_olu.mk
-include checks/checks.mk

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

check-function:
	signoff run signoff/olu_bank.toml --only lock,design,bench,mutants --out $(BUILD)/ci/olu_bank.function
	signoff run signoff/goby_olu.toml --only lock,design,bench,mutants --out $(BUILD)/ci/goby_olu.function

check-flow: bank-check bank-equiv

check-early: bank-place top-synth
	signoff run signoff/olu_bank.toml --early $(BUILD)/olu_bank/olu_bank_placed.def --out $(BUILD)/ci/olu_bank.early
	signoff run signoff/goby_olu.toml --early $(BUILD)/goby_olu/synth/goby_olu.v --out $(BUILD)/ci/goby_olu.early

# HAND-OFF VIEWS
# GDS, netlist, SPEF, DEF and SDC of each level, the partition's LEF and Liberty, the chain and stagger-group
# tables, and the IR results of both workloads from the sign-off runs.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: bank-final bank-views top-final checks-chains
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/olu_bank $(HANDOFF)/goby_olu
	cp $(BUILD)/olu_bank/final/olu_bank.gds $(BUILD)/olu_bank/final/olu_bank.v $(BUILD)/olu_bank/final/olu_bank.spef \
	  $(BUILD)/olu_bank/final/olu_bank.def $(BUILD)/olu_bank/views/olu_bank.lef $(BUILD)/olu_bank/views/olu_bank_*.lib \
	  $(BUILD)/olu_bank/chains.tsv $(BUILD)/olu_bank/stagger_groups.tsv $(HANDOFF)/olu_bank/
	cp $(BUILD)/goby_olu/final/goby_olu.gds $(BUILD)/goby_olu/final/goby_olu.v $(BUILD)/goby_olu/final/goby_olu.spef \
	  $(BUILD)/goby_olu/final/goby_olu.def $(BUILD)/goby_olu/chains.tsv $(BUILD)/goby_olu/stagger_groups.tsv $(HANDOFF)/goby_olu/
	for level in olu_bank goby_olu; do \
	  mkdir -p $(HANDOFF)/$$level/sdc && cp -r constraints/$$level/*.sdc constraints/common $(HANDOFF)/$$level/sdc/; \
	  for workload in peak shift; do \
	    run=$(BUILD)/signoff/$$level$$( [ $$workload = shift ] && echo .shift ); \
	    test -d $$run/ir || { echo "no $$workload IR results for $$level in $$run"; exit 1; }; \
	    mkdir -p $(HANDOFF)/$$level/ir_$$workload && cp -r $$run/ir/. $(HANDOFF)/$$level/ir_$$workload/; \
	  done; \
	done
	@echo "hand-off views in $(HANDOFF)"

# SIGN-OFF OF EVERY LEVEL
# The partition first, since the top's levels check needs its passing run on the same GDS and RTL. The shift
# workload's power and IR drop run apart at each level, and the top's counts each partition at the power of the
# partition's own shift run. Every step runs, and the target fails if any of them failed.
SHIFT_WORKLOAD := test=shift +period_ns=10
BLOCK_SHIFT_POWER := $(BUILD)/signoff/goby_olu.block_power_shift.toml

.PHONY: signoff
signoff: bank-final bank-views top-final signoff/goby_olu.power.toml
	status=0; \
	signoff run signoff/olu_bank.toml -j 8 --out $(BUILD)/signoff/olu_bank || status=1; \
	signoff run signoff/olu_bank.toml -j 8 -D workload=shift --only power,ir --out $(BUILD)/signoff/olu_bank.shift || status=1; \
	signoff run signoff/goby_olu.toml -j 8 --out $(BUILD)/signoff/goby_olu || status=1; \
	python3 scripts/block_power.py $(BUILD)/signoff/olu_bank.shift/report.json $(BLOCK_SHIFT_POWER) \
	  --block olu_bank --workload "$(SHIFT_WORKLOAD)" \
	  && signoff run signoff/goby_olu.toml -j 8 -D workload=shift -D block_power=$(BLOCK_SHIFT_POWER) \
	    --only power,ir --out $(BUILD)/signoff/goby_olu.shift || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
