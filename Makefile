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
SIGNOFF_FLAGS ?=
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-function signoff-early signoff ci

# Bench, coverage and mutants on the RTL
# The goals wait for the whole sign-off, since the outline goal needs the
# routed layout. The bench fails by itself on the latency and overhead limits.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/placed.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# Whole sign-off from the RTL to the GDS, then the project's own checks and
# the hand-off views
# Every check runs even when an earlier one fails, and the target fails at
# the end if any did. The clock report reads the sign-off extraction only.
signoff:
	$(MAKE) --no-print-directory pnr
	python3 scripts/power_sources.py --def $(BUILD)/pnr/final.def --out $(BUILD)/power_sources.toml
	cmp -s $(BUILD)/power_sources.toml signoff/power_sources.toml || \
	    { echo "signoff/power_sources.toml differs from the routed grid; copy $(BUILD)/power_sources.toml over it"; exit 1; }
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) || failed=$$((failed + 1)); \
	for check in check-scan check-reset-x check-clocks check-floorplan handoff; do \
	    $(MAKE) --no-print-directory $$check CHECK_SPEF=$(BUILD)/signoff/$(TOP)/parasitics/SS.spef || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of 6 steps failed"; \
	[ $$failed -eq 0 ]

# Continuous integration
ci:
	scripts/ci.sh
