# Soapberry-TC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := soapberry_tc
MULTS := 16
BUILD := build
DESIGN_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
RTL_FILES ?= $(DESIGN_FILES)
FLOW_HOME ?= /opt/orfs/flow

include $(sort $(wildcard tools/*.mk))

.PHONY: FORCE
FORCE:

# Sign-off
SIGNOFF_CONFIG := signoff/soapberry_tc.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,goals,coverage,mutants

.PHONY: signoff-function signoff-early signoff ci

# Bench, goals and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/placed.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# Continuous integration
ci:
	scripts/ci.sh
