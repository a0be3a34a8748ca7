# Soapberry-TC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Designs
# Both designs are built from the same RTL and top. DESIGN picks the one that a
# target works on, for example make DESIGN=soapberry_tc_m32 place.
TOP := soapberry_tc
DESIGNS := soapberry_tc soapberry_tc_m32
DESIGN ?= soapberry_tc

# ECO 1 on each released design
# An ECO design is its base design's routed layout with the change of
# eco/eco1 made in place. Its RTL and bench are the patched copy.
ECO_DESIGNS := $(addsuffix _eco1,$(DESIGNS))

# Speed grade of the released tile
# soapberry_tc_f900 is the released tile at 1.111 ns, in its outline and
# pins, with revision 1's function: it is built from the patched copy of
# ECO 1 by the full flow, under its own name.
GRADE_DESIGNS := soapberry_tc_f900

# Base B of the speed grade and its metal-only ECO
# soapberry_tc_f900b is the speed grade laid out again with a field of spare
# cells, from the same netlist, constraints, outline and pins. ECO 2 changes
# its function in the metal and via layers alone, on spare cells, and reads
# the RTL and bench with the patches of eco/eco1 and eco/eco2.
SPARE_DESIGNS := soapberry_tc_f900b
METAL_ECO_DESIGNS := soapberry_tc_f900b_eco2
ALL_DESIGNS := $(DESIGNS) $(ECO_DESIGNS) $(GRADE_DESIGNS) $(SPARE_DESIGNS) $(METAL_ECO_DESIGNS)
ifeq ($(filter $(DESIGN),$(ALL_DESIGNS)),)
$(error DESIGN=$(DESIGN) is none of $(ALL_DESIGNS))
endif

# Settings of each design
design_build.soapberry_tc := build
design_build.soapberry_tc_m32 := build/m32
design_json.soapberry_tc := design.json
design_json.soapberry_tc_m32 := design_m32.json
design_flow.soapberry_tc := flow/config.mk
design_flow.soapberry_tc_m32 := flow/m32/config.mk
design_power.soapberry_tc := signoff/power_sources.toml
design_power.soapberry_tc_m32 := signoff/power_sources_m32.toml
design_pictures.soapberry_tc := layout
design_pictures.soapberry_tc_m32 := layout_m32
design_macros.soapberry_tc := 24
design_macros.soapberry_tc_m32 := 24
design_build.soapberry_tc_eco1 := build/eco1
design_build.soapberry_tc_m32_eco1 := build/m32/eco1
design_json.soapberry_tc_eco1 := design_eco1.json
design_json.soapberry_tc_m32_eco1 := design_m32_eco1.json
design_pictures.soapberry_tc_eco1 := layout_eco1
design_pictures.soapberry_tc_m32_eco1 := layout_m32_eco1
$(foreach design,$(DESIGNS),$(eval design_base.$(design)_eco1 := $(design)))
$(foreach design,$(DESIGNS),$(foreach setting,flow power macros,\
    $(eval design_$(setting).$(design)_eco1 := $(design_$(setting).$(design)))))
design_build.soapberry_tc_f900 := build/f900
design_json.soapberry_tc_f900 := design_f900.json
design_flow.soapberry_tc_f900 := flow/f900/config.mk
design_power.soapberry_tc_f900 := signoff/power_sources.toml
design_pictures.soapberry_tc_f900 := layout_f900
design_macros.soapberry_tc_f900 := 24
design_grade_of.soapberry_tc_f900 := soapberry_tc
design_floorplan_scripts.soapberry_tc_f900 := flow/f900/post_floorplan.tcl flow/boundary_adders.tcl
design_build.soapberry_tc_f900b := build/f900b
design_json.soapberry_tc_f900b := design_f900b.json
design_flow.soapberry_tc_f900b := flow/f900b/config.mk
design_power.soapberry_tc_f900b := signoff/power_sources.toml
design_pictures.soapberry_tc_f900b := layout_f900b
design_macros.soapberry_tc_f900b := 24
design_grade_of.soapberry_tc_f900b := soapberry_tc
design_floorplan_scripts.soapberry_tc_f900b := flow/f900/post_floorplan.tcl flow/boundary_adders.tcl
design_grid_scripts.soapberry_tc_f900b := flow/f900b/post_pdn.tcl flow/spares.tcl
design_cts_scripts.soapberry_tc_f900b := flow/f900b/post_cts.tcl
design_spares.soapberry_tc_f900b := yes
design_build.soapberry_tc_f900b_eco2 := build/f900b/eco2
design_json.soapberry_tc_f900b_eco2 := design_f900b_eco2.json
design_pictures.soapberry_tc_f900b_eco2 := layout_f900b_eco2
design_base.soapberry_tc_f900b_eco2 := soapberry_tc_f900b
design_eco.soapberry_tc_f900b_eco2 := eco2
design_handoff_name.soapberry_tc_f900b_eco2 := soapberry_tc_f900b_eco2
design_spares.soapberry_tc_f900b_eco2 := yes
$(foreach setting,flow power macros grade_of grid_scripts cts_scripts,\
    $(eval design_$(setting).soapberry_tc_f900b_eco2 := $(design_$(setting).soapberry_tc_f900b)))

BUILD := $(design_build.$(DESIGN))
DESIGN_JSON := $(design_json.$(DESIGN))
FLOW_CONFIG := $(design_flow.$(DESIGN))
POWER_SOURCES := $(design_power.$(DESIGN))
MACROS := $(design_macros.$(DESIGN))
PICTURES := $(design_pictures.$(DESIGN))
ECO_BASE := $(design_base.$(DESIGN))
GRADE_OF := $(design_grade_of.$(DESIGN))
FLOORPLAN_SCRIPTS := $(design_floorplan_scripts.$(DESIGN))
GRID_SCRIPTS := $(design_grid_scripts.$(DESIGN))
CTS_SCRIPTS := $(design_cts_scripts.$(DESIGN))
SPARES := $(design_spares.$(DESIGN))
# The ECO whose patched copy a design reads: ECO 2's copy holds ECO 1's
# patches and then its own.
ECO := $(or $(design_eco.$(DESIGN)),eco1)
ECO_SOURCE := build/$(ECO)/src

# The flow files an ECO design's results under its base design's nickname
# and writes its views under the base design's name.
# ECO 2's design is one of its own in the SM and writes its views under its
# own name.
ifneq ($(ECO_BASE),)
PNR_NICKNAME := $(ECO_BASE)
HANDOFF_NAME := $(or $(design_handoff_name.$(DESIGN)),$(ECO_BASE))
endif

# Read the files and defines of the design description
# MULTS follows the define SOAPBERRY_TC_MULTS and is 16 without it. Both can
# be set on the command line, such as MULTS=16 RTL_DEFINES= for a scratch run.
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON))
RTL_FILES ?= $(DESIGN_FILES)
RTL_DEFINES := $(shell python3 -c 'import json, sys; \
    defines = json.load(open(sys.argv[1])).get("defines") or {}; \
    print(*([f"{name}={value}" for name, value in defines.items()] if isinstance(defines, dict) else defines))' $(DESIGN_JSON))
MULTS := $(or $(patsubst SOAPBERRY_TC_MULTS=%,%,$(filter SOAPBERRY_TC_MULTS=%,$(RTL_DEFINES))),16)
# The flow's constraints and the core period, which the benches run at
DESIGN_FLOW_SDC := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["flow"]["sdc"])' $(DESIGN_JSON))
CORE_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
# The functional mode's constraints, which sign-off, the clock report and the views read
SIGNOFF_FUNC_SDC := $(shell python3 -c 'import sys, tomllib; \
    modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; print(*[m["sdc"][0] for m in modes if m["name"] == "func"])' \
    signoff/$(DESIGN).toml)
FLOW_HOME ?= /opt/orfs/flow
# The RTL that a design reads from the patched copy
ECO_SOURCE_FILES := $(filter $(ECO_SOURCE)/%,$(RTL_FILES))

# The ECO's rules use the flow's and synthesis's settings, so they come last
include $(filter-out tools/eco.mk,$(sort $(wildcard tools/*.mk))) tools/eco.mk

.PHONY: FORCE
FORCE:

# Patched copy of the RTL and benches
# The frozen RTL and benches stay as released. The ECO's changes are patches
# in eco/eco1, which are applied without fuzz to a copy of rtl/ and tb/.
ECO_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(if $(filter eco2,$(ECO)),$(sort $(wildcard eco/eco2/*.patch)))
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v tb/*.f tb/unit/*)) $(ECO_PATCHES)

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/inputs.sha256: FORCE
	$(call renew_hash,$(call input_hash,$(ECO_SOURCE_INPUTS),$(ECO_PATCHES)))

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha256
	@rm -f $@
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-source: applying $$patch"; \
	    patch -d $(ECO_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO_SOURCE_FILES): $(ECO_SOURCE)/applied ;

bench-sim bench-directed-sim: $(if $(ECO_SOURCE_FILES),eco-source)

$(SYNTH_DIR)/inputs.sha256: $(ECO_SOURCE_FILES)

# Sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: check-designs signoff-function signoff-early signoff signoff-layout signoff-command signoff-checks signoff-design ci

# Compare the design descriptions
# An ECO design's description must be its base's with the RTL and bench
# read from the patched copy.
# The derivative's description repeats the files, bench and model of the
# released one, so any edit of design.json has to reach it too.
check-designs:
	python3 scripts/check_designs.py --base design.json \
	    $(addprefix --derived ,$(filter-out design.json,$(foreach design,$(DESIGNS),$(design_json.$(design))))) \
	    $(foreach design,$(ECO_DESIGNS),--eco $(design_json.$(design_base.$(design))):$(design_json.$(design))) \
	    $(foreach design,$(GRADE_DESIGNS) $(SPARE_DESIGNS),--grade $(design_json.$(design_grade_of.$(design))_eco1):$(design_json.$(design))) \
	    $(foreach design,$(METAL_ECO_DESIGNS),--eco $(design_json.$(design_base.$(design))):$(design_json.$(design)):build/$(design_eco.$(design))/src/)

# Compare a speed grade's abstract with the released tile's
# A speed grade takes the released tile's place in the SM, so its outline,
# obstructions and pins must be those of the released abstract.
GRADE_LEF ?= $(BUILD)/handoff/$(DESIGN).lef
RELEASED_LEF ?= $(design_build.$(or $(GRADE_OF),soapberry_tc))/handoff/$(or $(GRADE_OF),soapberry_tc).lef

.PHONY: check-grade-pins

check-grade-pins:
	@for lef in $(RELEASED_LEF) $(GRADE_LEF); do \
	    [ -f $$lef ] || { echo "check-grade-pins: $$lef is missing; write it with make handoff of its design"; exit 1; }; \
	done
	@[ "$$(realpath $(GRADE_LEF))" != "$$(realpath $(RELEASED_LEF))" ] || \
	    { echo "check-grade-pins: $(GRADE_LEF) is the released abstract itself; give the speed grade as DESIGN or GRADE_LEF"; exit 1; }
	python3 scripts/check_lef_pins.py --released $(RELEASED_LEF) --grade $(GRADE_LEF)

# Compare the mask layers of a metal-only ECO with its base
# Only the metal and via masks from M1 and V1 up may change, and M1 only where
# a V1 cut of either layout lands. The layers are named by the kit's layer map.
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
MASK_BASE_GDS ?= $(if $(ECO_BASE),$(design_build.$(ECO_BASE))/pnr/final.gds)
MASK_CHANGED_GDS ?= $(BUILD)/pnr/final.gds
MASK_REPORT ?= $(BUILD)/checks/mask_layers.txt
MASK_JOBS ?= 4

.PHONY: check-mask-layers mask-layers-cases

check-mask-layers:
	@[ -n "$(MASK_BASE_GDS)" ] || { echo "check-mask-layers: $(DESIGN) has no base layout; give an ECO design as DESIGN"; exit 1; }
	$(MASK_PYTHON) scripts/compare_gds_layers.py --base $(MASK_BASE_GDS) --changed $(MASK_CHANGED_GDS) --top $(TOP) \
	    --layer-map $(MASK_LAYER_MAP) --jobs $(MASK_JOBS) --out $(MASK_REPORT)

# Mask comparison on altered copies of a routed layout
# Each copy of the speed grade's GDS carries one change, and the comparison
# must pass or fail on it as listed. A comparison that cannot run counts as
# wrong.
MASK_CASES_GDS ?= $(design_build.soapberry_tc_f900)/pnr/final.gds
MASK_CASES_DIR ?= $(BUILD)/mask_layers_cases
MASK_CASES := same:pass rewritten:pass landing:pass moved_cell:fail stray_m1:fail long_landing:fail

mask-layers-cases:
	$(MASK_PYTHON) tests/gds/make_bad_copies.py --gds $(MASK_CASES_GDS) --top $(TOP) --out $(MASK_CASES_DIR)
	@wrong=0; \
	for case in $(MASK_CASES); do \
	    name=$${case%:*}; expected=$${case#*:}; \
	    if $(MASK_PYTHON) scripts/compare_gds_layers.py --base $(MASK_CASES_GDS) --changed $(MASK_CASES_DIR)/$$name.gds \
	        --top $(TOP) --layer-map $(MASK_LAYER_MAP) --jobs $(MASK_JOBS) --out $(MASK_CASES_DIR)/$$name.txt \
	        > $(MASK_CASES_DIR)/$$name.log 2>&1; then code=0; else code=$$?; fi; \
	    case $$code in 0) result=pass;; 1) result=fail;; *) result="did not run";; esac; \
	    if [ "$$result" = "$$expected" ]; then verdict=ok; else verdict=WRONG; wrong=$$((wrong + 1)); fi; \
	    echo "mask-layers-cases: $$name: $$result, $$verdict"; \
	    grep -E "^(DIFFERS|FAIL) |^MASK LAYERS" $(MASK_CASES_DIR)/$$name.txt 2>/dev/null | sed 's/^/    /' || true; \
	done; \
	echo "mask-layers-cases: $$wrong of $(words $(MASK_CASES)) cases not as expected"; \
	[ $$wrong -eq 0 ]

# Ring node mutants of the drop rule
# Each patch in tests/ring moves the first ring edge after a ring reset that
# takes a start byte. The drop checks must pass on a copy of the design's RTL
# and fail on every patched copy, with a bench failure and not a build error.
RING_MUTANTS := $(sort $(wildcard tests/ring/*.patch))
RING_MUTANT_DIR := $(BUILD)/ring_mutants
RING_TEST := ring_reset_drop

.PHONY: bench-ring-mutants

bench-ring-mutants: $(if $(ECO_SOURCE_FILES),eco-source)
	@wrong=0; \
	for mutant in unmodified $(RING_MUTANTS); do \
	    name=$$(basename $$mutant .patch); copy=$(RING_MUTANT_DIR)/$$name; \
	    rm -rf $$copy; mkdir -p $$copy/rtl; cp $(RTL_FILES) $$copy/rtl/; \
	    if [ $$mutant != unmodified ]; then \
	        patch -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch < $$mutant > $$copy/patch.log || \
	            { echo "bench-ring-mutants: $$mutant does not apply"; exit 1; }; \
	    fi; \
	    $(MAKE) --no-print-directory bench-sim BENCH_TESTS=$(RING_TEST) SIM_DIR=$$copy \
	        RTL_FILES="$(addprefix $$copy/rtl/,$(notdir $(RTL_FILES)))" BENCH_FILES="$(BENCH_FILES)" > $$copy/make.log 2>&1 || true; \
	    log=$$copy/bench_$(RING_TEST).log; \
	    if [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ]; then result=passed; \
	    elif grep -q "^BENCH FAIL" $$log 2>/dev/null; then result=failed; \
	    else result="did not run"; fi; \
	    if [ $$mutant = unmodified ]; then expected=passed; else expected=failed; fi; \
	    if [ "$$result" = "$$expected" ]; then verdict=ok; else verdict=WRONG; wrong=$$((wrong + 1)); fi; \
	    echo "bench-ring-mutants: $$name: $$result, $$verdict"; \
	    grep -m2 "^BENCH FAIL" $$log 2>/dev/null | sed 's/^/    /' || true; \
	done; \
	echo "bench-ring-mutants: $$wrong of $(words unmodified $(RING_MUTANTS)) runs not as expected"; \
	[ $$wrong -eq 0 ]

# ECO 2's checks on revision 2, revision 1 and a status mutant
# Each test of ECO 2's bench must pass on revision 2's RTL and fail on
# revision 1's, the copy with ECO 1's patch alone. The mutant drops the
# result port's in-flight term from busy, which the held last beats and the
# reset with only those beats left must catch. Every other result is wrong.
ECO2_TESTS := busy_drain busy_last_beats busy_core_reset revision
ECO2_MUTANT ?= tests/eco2/no_in_flight.patch
ECO2_MUTANT_TESTS := busy_last_beats busy_core_reset
ECO2_CHECK_DIR := $(BUILD)/eco2_checks

.PHONY: bench-eco2-checks

bench-eco2-checks: eco-source
	@[ "$(ECO)" = eco2 ] || { echo "bench-eco2-checks: $(DESIGN) reads no ECO 2 copy; give DESIGN=$(METAL_ECO_DESIGNS)"; exit 1; }
	@wrong=0; runs=0; \
	for copy in revision2 revision1 mutant; do \
	    dir=$(ECO2_CHECK_DIR)/$$copy; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; \
	    case $$copy in \
	        revision1) cp rtl/*.v $$dir/rtl/; patches="$(wildcard eco/eco1/rtl*.patch)"; tests="$(ECO2_TESTS)"; expected=failed;; \
	        revision2) cp $(ECO_SOURCE)/rtl/*.v $$dir/rtl/; patches=; tests="$(ECO2_TESTS)"; expected=passed;; \
	        mutant) cp $(ECO_SOURCE)/rtl/*.v $$dir/rtl/; patches=$(ECO2_MUTANT); tests="$(ECO2_MUTANT_TESTS)"; expected=failed;; \
	    esac; \
	    for patch in $$patches; do \
	        patch -d $$dir -p1 --fuzz=0 --no-backup-if-mismatch < $$patch >> $$dir/patch.log || \
	            { echo "bench-eco2-checks: $$patch does not apply to the $$copy copy"; exit 1; }; \
	    done; \
	    echo "bench-eco2-checks: $$copy copy$${patches:+ with $$patches}"; \
	    $(MAKE) --no-print-directory bench-sim BENCH_TESTS="$$tests" SIM_DIR=$$dir \
	        RTL_FILES="$(addprefix $$dir/rtl/,$(notdir $(RTL_FILES)))" BENCH_FILES="$(BENCH_FILES)" > $$dir/make.log 2>&1 || true; \
	    for test in $$tests; do \
	        log=$$dir/bench_$$test.log; runs=$$((runs + 1)); \
	        if [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ]; then result=passed; \
	        elif grep -q "^BENCH FAIL" $$log 2>/dev/null; then result=failed; \
	        else result="did not run"; fi; \
	        if [ "$$result" = "$$expected" ]; then verdict=ok; else verdict=WRONG; wrong=$$((wrong + 1)); fi; \
	        echo "bench-eco2-checks: $$copy $$test: $$result, $$verdict"; \
	        grep -m2 "^BENCH FAIL" $$log 2>/dev/null | sed 's/^/    /' || true; \
	    done; \
	done; \
	echo "bench-eco2-checks: $$wrong of $$runs runs not as expected"; \
	[ $$wrong -eq 0 ]

# Bench, coverage and mutants on the RTL
# The goals wait for the whole sign-off, since the outline goal needs the
# routed layout. The bench fails by itself on the latency and overhead limits.
signoff-function: $(if $(ECO_SOURCE_FILES),eco-source)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/placed.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# Whole sign-off of both designs, their ECOs and the speed grade
signoff:
	scripts/signoff_designs.sh $(DESIGNS) $(ECO_DESIGNS) $(GRADE_DESIGNS) $(SPARE_DESIGNS) $(METAL_ECO_DESIGNS)

# Layout of one design for its sign-off
signoff-layout:
	$(MAKE) --no-print-directory $(if $(ECO_BASE),eco,pnr)
	python3 scripts/power_sources.py --def $(BUILD)/pnr/final.def --out $(BUILD)/power_sources.toml
	cmp -s $(BUILD)/power_sources.toml $(POWER_SOURCES) || \
	    { echo "$(POWER_SOURCES) differs from the routed grid; copy $(BUILD)/power_sources.toml over it"; exit 1; }

# Sign-off command on one design
# Only SIGNOFF PASS passes the step. SIGNOFF OPEN, with every failure on a
# pending list, exits 0 but is not signed off.
signoff-command:
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN) \
	    | tee $(BUILD)/signoff/$(DESIGN).log
	@grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$(DESIGN).log || \
	    { echo "signoff-command: $(DESIGN) is not signed off: $$(grep '^SIGNOFF' $(BUILD)/signoff/$(DESIGN).log)"; exit 1; }

# The project's own checks and the hand-off views on one signed-off design
# Every check runs even when an earlier one fails. The clock report reads the
# sign-off extraction only.
.PHONY: own-checks-count grade-of

# Name the released tile of a speed grade, and nothing for other designs
grade-of:
	@echo $(GRADE_OF)

# Count the own checks of a design, for the whole sign-off's tally
own-checks-count:
	@echo $(words $(OWN_CHECKS))

OWN_CHECKS = check-scan check-reset-x check-clocks $(if $(ECO_BASE),eco-check-floorplan,check-floorplan) handoff \
    $(if $(GRADE_OF),check-grade-pins) $(if $(SPARES),spare-report) \
    $(if $(filter $(DESIGN),$(METAL_ECO_DESIGNS)),check-mask-layers)

signoff-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_SPEF=$(BUILD)/signoff/$(DESIGN)/parasitics/SS.spef || failed=$$((failed + 1)); \
	done; \
	echo "signoff-checks: $(DESIGN): $$failed of $(words $(OWN_CHECKS)) checks failed"; \
	[ $$failed -eq 0 ]

# Whole sign-off of one design from the RTL to the GDS
# The target fails at the end if any step did.
signoff-design: signoff-layout
	@mkdir -p $(BUILD)/signoff; failed=0; \
	$(MAKE) --no-print-directory signoff-command || failed=1; \
	$(MAKE) --no-print-directory signoff-checks 2>&1 | tee $(BUILD)/signoff/checks.log || true; \
	count=$$(sed -n 's/^signoff-checks: .*: \([0-9]*\) of [0-9]* checks failed$$/\1/p' $(BUILD)/signoff/checks.log); \
	failed=$$((failed + $${count:-$(words $(OWN_CHECKS))})); \
	echo "signoff: $(DESIGN): $$failed of $(words signoff-command $(OWN_CHECKS)) steps failed"; \
	[ $$failed -eq 0 ]

# Continuous integration
ci:
	scripts/ci.sh
