# Place and route on laypnr

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_DIR ?= $(PNR_ROOT)/build/pnr
PNR_CONFIG ?= $(PNR_ROOT)/flow/config.mk
PNR_NETLIST ?= build/synth/soapberry_tc.v
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE := /usr/local/bin/laypnr
PNR_VIEWER ?= openroad
PNR_THREADS := 4

PNR_RESULTS = $(PNR_DIR)/results/asap7/soapberry_tc/base
PNR_TOOL_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | tail -n 1)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(PNR_CONFIG) \
	WORK_HOME=$(PNR_DIR) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST))

# Stages
# A stage reruns when the hash of its inputs differs from the one that its
# last good run stored in PNR_DIR/STAGE.hash. The inputs take in the stage
# before, so a change reruns its own stage and all that follow.
pnr_netlist_inputs = $(PNR_NETLIST) $(wildcard $(PNR_ROOT)/constraints/*) $(PNR_CONFIG) $(PNR_ROOT)/tools/pnr.mk
pnr_netlist_steps = pnr-read-netlist do-1_synth pnr-keep-sdc.1_synth
pnr_netlist_output = $(PNR_RESULTS)/1_synth.odb

pnr_floorplan_after = netlist
pnr_floorplan_inputs = $(PNR_ROOT)/flow/floorplan.tcl $(PNR_ROOT)/flow/scan_swap.tcl
pnr_floorplan_steps = do-2_1_floorplan pnr-keep-sdc.2_1_floorplan
pnr_floorplan_output = $(PNR_RESULTS)/2_1_floorplan.odb

pnr_macros_after = floorplan
pnr_macros_inputs = $(PNR_ROOT)/flow/macros.tcl
pnr_macros_steps = do-2_2_floorplan_macro
pnr_macros_output = $(PNR_RESULTS)/2_2_floorplan_macro.odb

pnr_taps_after = macros
pnr_taps_steps = do-2_3_floorplan_tapcell
pnr_taps_output = $(PNR_RESULTS)/2_3_floorplan_tapcell.odb

pnr_grid_after = taps
pnr_grid_inputs = $(PNR_ROOT)/flow/pdn.tcl $(PNR_ROOT)/flow/pins.tcl
pnr_grid_steps = do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
pnr_grid_output = $(PNR_RESULTS)/2_floorplan.odb

pnr_global_after = grid
pnr_global_inputs = $(PNR_ROOT)/flow/scan_stitch.tcl
pnr_global_steps = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
pnr_global_output = $(PNR_RESULTS)/3_3_place_gp.odb

pnr_resize_after = global
pnr_resize_steps = do-3_4_place_resized
pnr_resize_output = $(PNR_RESULTS)/3_4_place_resized.odb

pnr_detail_after = resize
pnr_detail_steps = do-3_5_place_dp do-3_place do-3_place.sdc
pnr_detail_output = $(PNR_RESULTS)/3_place.odb

pnr_export_after = detail
pnr_export_inputs = $(PNR_ROOT)/flow/report_placed.tcl $(PNR_ROOT)/flow/layout_image.tcl
pnr_export_steps = pnr-write-placed
pnr_export_output = $(PNR_DIR)/placed.def

PNR_STAGES = netlist floorplan macros taps grid global resize detail export

define pnr_stage
$(PNR_DIR)/$(1).hash: $(if $(pnr_$(1)_after),$(PNR_DIR)/$(pnr_$(1)_after).hash,$(PNR_NETLIST)) pnr-force
	@mkdir -p $(PNR_DIR)
	@hash=$$$$( { cat $(if $(pnr_$(1)_after),$(PNR_DIR)/$(pnr_$(1)_after).hash) $(pnr_$(1)_inputs); \
	    echo "$(PNR_TOOL_VERSION) $(PNR_THREADS) $(DIE_SIDE)"; } | sha256sum | cut -c1-32); \
	if [ -f $(pnr_$(1)_output) ] && [ "$$$$hash" = "$$$$(cat $$@ 2>/dev/null)" ]; then \
	    echo "pnr: $(1) is up to date"; \
	else \
	    rm -f $$@; \
	    echo "pnr: running $(1)"; \
	    $(MAKE) --no-print-directory -f $(PNR_ROOT)/tools/pnr.mk PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(abspath $(PNR_NETLIST)) \
	        $(pnr_$(1)_steps) && echo $$$$hash > $$@; \
	fi
	@test -f $$@
endef

$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

.PHONY: floorplan place layout-image check-floorplan pnr-force pnr-read-netlist pnr-write-placed

floorplan: $(PNR_DIR)/grid.hash

place: $(PNR_DIR)/export.hash

# Shrink the picture for the documents
layout-image: $(PNR_DIR)/export.hash
	magick $(PNR_DIR)/layout_placed_full.png -resize 50% -colors 64 $(PNR_ROOT)/doc/layout_placed.png

check-floorplan: $(PNR_DIR)/export.hash
	python3 $(PNR_ROOT)/scripts/check_floorplan.py --def $(PNR_DIR)/placed.def \
	    --global-def $(PNR_DIR)/global.def --config $(PNR_CONFIG) \
	    --chains $(PNR_DIR)/scan_chains.json

pnr-force:

# Read the netlist
# The SDC sources files next to itself, so the flow reads it in place
# through a one-line wrapper rather than a copy.
pnr-read-netlist:
	mkdir -p $(PNR_RESULTS)
	cp $(abspath $(PNR_NETLIST)) $(PNR_RESULTS)/1_2_yosys.v
	echo "source $(PNR_ROOT)/constraints/soapberry_tc.flow.sdc" > $(PNR_RESULTS)/1_2_yosys.sdc

do-%:
	$(ORFS) $@

# Keep the derates in the constraints of later stages
# The SDC that a stage writes leaves out set_timing_derate, so the wrapper
# that sources the original takes its place.
pnr-keep-sdc.%:
	cp $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_RESULTS)/$*.sdc

# Write the placed design, its reports and its picture
pnr-write-placed:
	cp $(PNR_RESULTS)/scan_chains.json $(PNR_DIR)/scan_chains.json
	cd $(PNR_DIR) && $(ORFS) PNR_DIR=$(PNR_DIR) \
	    --eval 'pnr-report: ; $$(OPENROAD_CMD) $(PNR_ROOT)/flow/report_placed.tcl' pnr-report \
	    > $(PNR_DIR)/report_placed.log 2>&1
	cd $(PNR_DIR) && $(ORFS) ODB_FILE=$(PNR_RESULTS)/3_3_place_gp.odb DEF_FILE=$(PNR_DIR)/global.def \
	    --eval 'pnr-global: ; $$(OPENROAD_CMD) $$(SCRIPTS_DIR)/write_def.tcl' pnr-global \
	    > $(PNR_DIR)/global_def.log 2>&1
	cd $(PNR_DIR) && $(ORFS) PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen \
	    --eval 'pnr-image: ; $(PNR_VIEWER) -no_init -no_splash -exit $(PNR_ROOT)/flow/layout_image.tcl' pnr-image \
	    > $(PNR_DIR)/layout_image.log 2>&1
	grep -A4 "^Startpoint\|^wns\|^tns\|worst slack\|Design area" $(PNR_DIR)/report_placed.log | head -40
