# Hand-off views on laypnr and OpenSTA

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/$(or $(BUILD),build)
PNR_DIR ?= $(HANDOFF_BUILD)/pnr
HANDOFF_DIR ?= $(HANDOFF_BUILD)/handoff
HANDOFF_SIGNOFF_DIR ?= $(HANDOFF_BUILD)/signoff/$(or $(DESIGN),soapberry_tc)
HANDOFF_CHECKS_DIR ?= $(HANDOFF_BUILD)/checks/final
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_NAME ?= $(or $(DESIGN),soapberry_tc)
HANDOFF_TOP := soapberry_tc
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_SDC = $(HANDOFF_ROOT)/$(or $(SIGNOFF_FUNC_SDC),constraints/soapberry_tc.func.sdc)
HANDOFF_CORNERS = slow fast typical
HANDOFF_THREADS := 4

# Corners
# Sign-off names its extraction corners after the kit's libraries.
handoff_kit.slow = SS
handoff_kit.fast = FF
handoff_kit.typical = TT
handoff_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
	$(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(handoff_kit.$(1))_nldm_2111*.lib.gz \
	    $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(handoff_kit.$(1))_nldm_2201*.lib.gz)) \
	$(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(handoff_kit.$(1))_nldm_220123.lib) \
	$(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(HANDOFF_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
handoff_spef = $(HANDOFF_SIGNOFF_DIR)/parasitics/$(handoff_kit.$(1)).spef

HANDOFF_LAYOUT = $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.gds
HANDOFF_INPUTS = $(HANDOFF_LAYOUT) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner))) \
	$(HANDOFF_CHECKS_DIR)/clock_report.json $(HANDOFF_CHECKS_DIR)/clock_report.log \
	$(HANDOFF_ROOT)/flow/handoff.tcl $(HANDOFF_ROOT)/tools/handoff.mk $(sort $(wildcard $(HANDOFF_ROOT)/constraints/*)) \
	$(HANDOFF_ROOT)/scripts/rename_gds.py $(HANDOFF_ROOT)/scripts/check_handoff_names.py \
	$(HANDOFF_ROOT)/scripts/check_handoff_paths.py
HANDOFF_TOOL_VERSION := $(shell laypnr -version 2>/dev/null | tail -n 1) $(shell sta -version 2>/dev/null)

HANDOFF_RUN = HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SDC=$(HANDOFF_SDC) \
	HANDOFF_ODB=$(PNR_DIR)/final.odb HANDOFF_DEF=$(PNR_DIR)/final.def HANDOFF_NETLIST=$(PNR_DIR)/final.v \
	HANDOFF_TECH_LEF=$(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef HANDOFF_CORNERS="$(HANDOFF_CORNERS)"

.PHONY: handoff handoff-inputs

handoff: $(HANDOFF_DIR)/handoff.hash
	@ls -l $(HANDOFF_DIR) | grep -v '^total\|work$$'

# Check the inputs
# A missing SPEF or clock report fails here, since the views would not match
# the signed-off layout without them.
handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	    if [ ! -f $$file ]; then echo "handoff: $$file is missing"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: run make signoff first, which writes the layout, the SPEF and the clock report"; exit 1; }

# Rebuild the views when the hash of their inputs changes
$(HANDOFF_DIR)/handoff.hash: handoff-inputs
	@mkdir -p $(HANDOFF_WORK)
	@hash=$$( { sha256sum $(HANDOFF_INPUTS) | cut -c1-64; echo "$(HANDOFF_TOOL_VERSION) $(HANDOFF_THREADS) $(HANDOFF_CORNERS) $(HANDOFF_NAME)"; } \
	    | sha256sum | cut -c1-32); \
	if [ "$$hash" = "$$(cat $@ 2>/dev/null)" ]; then \
	    echo "handoff: views are up to date"; \
	else \
	    rm -f $@; \
	    $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/handoff.mk PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	        HANDOFF_SIGNOFF_DIR=$(HANDOFF_SIGNOFF_DIR) HANDOFF_CHECKS_DIR=$(HANDOFF_CHECKS_DIR) HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_SDC=$(HANDOFF_SDC) handoff-views \
	        && echo $$hash > $@; \
	fi
	@test -f $@

.PHONY: handoff-views handoff-clear handoff-copies handoff-abstract handoff-check

handoff-views: handoff-clear
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/handoff.mk PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_SIGNOFF_DIR=$(HANDOFF_SIGNOFF_DIR) HANDOFF_CHECKS_DIR=$(HANDOFF_CHECKS_DIR) HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_SDC=$(HANDOFF_SDC) \
	    handoff-copies handoff-abstract $(addprefix handoff-view-,$(HANDOFF_CORNERS))
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/handoff.mk PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_SIGNOFF_DIR=$(HANDOFF_SIGNOFF_DIR) HANDOFF_CHECKS_DIR=$(HANDOFF_CHECKS_DIR) HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_SDC=$(HANDOFF_SDC) \
	    handoff-check

# Drop the views of an earlier build
# A view under another name would otherwise stay beside the new ones.
handoff-clear:
	mkdir -p $(HANDOFF_WORK)
	find $(HANDOFF_DIR) -maxdepth 1 -type f ! -name handoff.hash -delete

# Copy the layout, the netlist, the parasitics and the clock report
# Both designs are laid out from the top module soapberry_tc, so the GDS top
# cell, the netlist's module and the SPEF's design take the design's name here.
handoff-copies:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/rename_gds.py $(PNR_DIR)/final.gds $(HANDOFF_DIR)/$(HANDOFF_NAME).gds \
	    --old $(HANDOFF_TOP) --new $(HANDOFF_NAME)
	sed 's/^module $(HANDOFF_TOP) (/module $(HANDOFF_NAME) (/' $(PNR_DIR)/final.v > $(HANDOFF_DIR)/$(HANDOFF_NAME).v
	$(foreach corner,$(HANDOFF_CORNERS),sed '1,20s/^\*DESIGN "$(HANDOFF_TOP)"$$/*DESIGN "$(HANDOFF_NAME)"/' \
	    $(call handoff_spef,$(corner)) > $(HANDOFF_DIR)/$(HANDOFF_NAME).$(corner).spef;)
	cp $(HANDOFF_CHECKS_DIR)/clock_report.json $(HANDOFF_DIR)/$(HANDOFF_NAME).clocks.json
	grep -v '^\[INFO' $(HANDOFF_CHECKS_DIR)/clock_report.log > $(HANDOFF_DIR)/$(HANDOFF_NAME).clocks.txt

# Write the abstract and the constraints
handoff-abstract:
	$(HANDOFF_RUN) HANDOFF_VIEW=abstract HANDOFF_LIBS="$(call handoff_libs,slow)" \
	    HANDOFF_SPEF=$(call handoff_spef,slow) \
	    laypnr -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/flow/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep "^handoff:" $(HANDOFF_WORK)/abstract.log

# Write each corner's timing view in a session of its own
handoff-view-%:
	$(HANDOFF_RUN) HANDOFF_VIEW=$* HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_SPEF=$(call handoff_spef,$*) \
	    laypnr -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/$*.log; exit 1; }
	grep "^handoff:\|unannotated" $(HANDOFF_WORK)/$*.log

# Read the views back
# OpenROAD reads the abstract and OpenSTA each timing view, so that every view
# passes a reader other than the one that wrote it. The views then go out to
# other teams, so none may name a folder of the machine that wrote it. Each
# model check writes its table of every port bit to its work log and prints
# the summary of each port bus.
handoff-check:
	$(HANDOFF_RUN) HANDOFF_VIEW=check openroad -no_init -no_splash -threads $(HANDOFF_THREADS) \
	    -exit $(HANDOFF_ROOT)/flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/check.log | grep "^PASS\|^FAIL\|^handoff:\|rror"
	@grep -q "^handoff: .* 0 failed$$" $(HANDOFF_WORK)/check.log
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_RUN) HANDOFF_VIEW=check-model HANDOFF_CORNER=$$corner \
	        sta -no_splash -exit $(HANDOFF_ROOT)/flow/handoff.tcl > $(HANDOFF_WORK)/check_$$corner.log 2>&1; \
	    echo "handoff: $$corner model against flat timing, every port bit in $(HANDOFF_WORK)/check_$$corner.log"; \
	    sed -n '/^bus /,$$p' $(HANDOFF_WORK)/check_$$corner.log; \
	    grep -q "^handoff: .* 0 failed$$" $(HANDOFF_WORK)/check_$$corner.log || failed=$$((failed + 1)); \
	done; \
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_handoff_names.py $(HANDOFF_NAME) $(HANDOFF_DIR) \
	    > $(HANDOFF_WORK)/names.log 2>&1 || failed=$$((failed + 1)); \
	cat $(HANDOFF_WORK)/names.log; \
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_handoff_paths.py $(HANDOFF_NAME) $(HANDOFF_DIR) \
	    > $(HANDOFF_WORK)/paths.log 2>&1 || failed=$$((failed + 1)); \
	cat $(HANDOFF_WORK)/paths.log; \
	echo "handoff-check: $$(( $(words $(HANDOFF_CORNERS)) + 2 - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
