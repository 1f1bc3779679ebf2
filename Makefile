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
