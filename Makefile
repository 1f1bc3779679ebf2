.DEFAULT_GOAL := all
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/olu_bank.mk
-include flow/goby_olu.mk

.PHONY: all
all: bank-place top-place
