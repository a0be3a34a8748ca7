# Synthesis and equivalence with gatesyn and eqcheck

SYNTH_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_SOURCE_SDC := $(or $(DESIGN_FLOW_SDC),constraints/$(TOP).flow.sdc)
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(sort $(wildcard constraints/*))
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(SYNTH_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)) \
    $(addprefix $(SYNTH_PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeregfile_128x64.lib)

EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_INPUTS = $(RTL_FILES) $(wildcard tools/eqcheck/*) $(SYNTH_DIR)/liberty.txt
PLACED_NETLIST ?= $(BUILD)/pnr/placed.v

# Hash of the inputs' content and of the words that steer a stage
input_hash = $(firstword $(shell { sha256sum $(1) && echo '$(2)'; } | sha256sum))

# Renew a stage's hash file only when the hash changes, so that its date moves with the content alone
define renew_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; echo '$(1)' > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: synth equiv-synth equiv-placed

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)
	@cat $(SYNTH_DIR)/cells_by_unit.txt
	@head -11 $(SYNTH_DIR)/worst_paths.txt
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call renew_hash,$(call input_hash,$(SYNTH_INPUTS) $(SYNTH_LIBS),$(TOP) $(MULTS) $(RTL_FILES) $(RTL_DEFINES) $(shell gatesyn --version)))

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SYNTH_DIR)/inputs.sha256
	PLATFORM_DIR=$(SYNTH_PLATFORM) SYNTH_DEFINES="$(RTL_DEFINES)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SOURCE_SDC) $(MULTS) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@touch $(SYNTH_NETLIST) $(SYNTH_SDC)

equiv-synth: $(EQCHECK_DIR)/synth/passed
	@echo "equiv-synth: $(SYNTH_NETLIST) equals the RTL ($(EQCHECK_DIR)/synth/work/eqcheck.log)"

$(EQCHECK_DIR)/synth/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call renew_hash,$(call input_hash,$(SYNTH_NETLIST) $(EQCHECK_INPUTS),$(RTL_DEFINES) $(shell eqcheck --version)))

$(EQCHECK_DIR)/synth/passed: $(EQCHECK_DIR)/synth/inputs.sha256
	@rm -f $@
	EQCHECK_DEFINES="$(RTL_DEFINES)" tools/eqcheck/run.sh synth $(@D)/work $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/liberty.txt $(TOP) $(MULTS) $(RTL_FILES)
	@touch $@

equiv-placed: $(EQCHECK_DIR)/placed/passed
	@echo "equiv-placed: $(PLACED_NETLIST) equals the RTL ($(EQCHECK_DIR)/placed/work/eqcheck.log)"

$(EQCHECK_DIR)/placed/inputs.sha256: $(PLACED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call renew_hash,$(call input_hash,$(PLACED_NETLIST) $(SYNTH_NETLIST) $(EQCHECK_INPUTS),$(RTL_DEFINES) $(shell eqcheck --version)))

$(EQCHECK_DIR)/placed/passed: $(EQCHECK_DIR)/placed/inputs.sha256
	@rm -f $@
	EQCHECK_DEFINES="$(RTL_DEFINES)" tools/eqcheck/run.sh placed $(@D)/work $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/liberty.txt $(TOP) $(MULTS) $(RTL_FILES)
	@touch $@
