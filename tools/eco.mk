# Functional ECO on laypnr
#
# make eco (or make DESIGN=soapberry_tc_m32 eco) builds the base design's
# routed layout as make pnr does, synthesizes the patched copy of the RTL with
# the same script, and runs flow/eco.tcl on a copy of the routed database.
# The final steps of the flow then write the extraction, the GDS and the
# sign-off inputs of the ECO design.

# An ECO of the cone kind copies the changed cones from the resynthesized
# netlist and places new cells; one of the spare kind maps a gate list onto
# the base layout's spare cells and adds no cell.
ECO_NAME_OF := $(or $(ECO),eco1)
ECO_SETTINGS := $(PNR_ROOT)/flow/$(ECO_NAME_OF).mk
ECO_REGISTERS := $(PNR_ROOT)/eco/$(ECO_NAME_OF)/registers
ECO_GATES := $(wildcard $(PNR_ROOT)/eco/$(ECO_NAME_OF)/spares)
ECO_SCRIPT := $(PNR_ROOT)/flow/$(if $(ECO_GATES),eco2.tcl,eco.tcl)
ECO_FROZEN_BUILD = $(design_build.$(ECO_BASE))
ECO_FROZEN_DIR = $(PNR_ROOT)/$(ECO_FROZEN_BUILD)/pnr
ECO_FROZEN_ODB = $(ECO_FROZEN_DIR)/results/asap7/$(ECO_BASE)/base/6_final.odb
ECO_FROZEN_NETLIST = $(ECO_FROZEN_BUILD)/synth/$(TOP).v
ECO_PATCH = $(PNR_DIR)/eco_patch.tcl
ECO_INPUTS = $(ECO_FROZEN_DIR)/final.hash $(SYNTH_NETLIST) $(ECO_REGISTERS) $(ECO_SETTINGS) \
	$(ECO_SCRIPT) $(if $(ECO_GATES),$(ECO_GATES),$(PNR_ROOT)/scripts/eco_cones.py) $(PNR_ROOT)/tools/eco.mk \
	$(pnr_final_inputs) $(PNR_ROOT)/tools/pnr.mk $(PNR_CONFIG) $(PNR_ROOT)/flow/config.mk $(wildcard $(PNR_ROOT)/constraints/*)

.PHONY: eco eco-frozen eco-layout eco-picture eco-check-floorplan

ifeq ($(ECO_BASE),)
eco:
	$(MAKE) --no-print-directory DESIGN=$(DESIGN)_eco1 eco
else
eco: eco-frozen
	$(MAKE) --no-print-directory $(PNR_DIR)/eco.hash
	@grep -h "^cells added\|^nets rerouted\|^routed:\|^spares used" $(PNR_DIR)/eco_report.txt

# Build the frozen layout as make pnr does
eco-frozen:
	$(MAKE) --no-print-directory DESIGN=$(ECO_BASE) pnr

# Rerun the ECO when the hash of its inputs changes
$(PNR_DIR)/eco.hash: $(SYNTH_NETLIST) pnr-force
	@mkdir -p $(PNR_DIR)
	@hash=$$( { sha256sum $(ECO_INPUTS) | cut -c1-64; echo "$(PNR_TOOL_VERSION) $(PNR_THREADS)"; } | sha256sum | cut -c1-32); \
	if [ -f $(PNR_DIR)/final.gds ] && [ "$$hash" = "$$(cat $@ 2>/dev/null)" ]; then \
	    echo "eco: $(DESIGN) is up to date"; \
	else \
	    rm -f $@; \
	    echo "eco: running $(DESIGN) on $(ECO_FROZEN_ODB)"; \
	    $(MAKE) --no-print-directory eco-layout && echo $$hash > $@; \
	fi
	@test -f $@

# Patch the routed database and finish it
eco-layout:
	rm -rf $(PNR_DIR)/results $(PNR_DIR)/logs $(PNR_DIR)/reports $(PNR_DIR)/objects $(PNR_DIR)/eco_drc.rpt
	mkdir -p $(PNR_RESULTS)
	$(if $(ECO_GATES),,python3 $(PNR_ROOT)/scripts/eco_cones.py --registers $(ECO_REGISTERS) --frozen $(ECO_FROZEN_NETLIST) \
	    --changed $(SYNTH_NETLIST) --out $(ECO_PATCH) --report $(PNR_DIR)/eco_cones.txt)
	cp $(ECO_FROZEN_ODB) $(PNR_RESULTS)/eco_start.odb
	cp $(ECO_FROZEN_DIR)/scan_chains.json $(PNR_DIR)/scan_chains.json
	{ echo "set ::clock_tree_built 1"; echo "source $(PNR_ROOT)/$(PNR_FLOW_SDC)"; } > $(PNR_RESULTS)/eco_start.sdc
	cd $(PNR_DIR) && $(ORFS) -f $(ECO_SETTINGS) ECO_PATCH=$(ECO_PATCH) ECO_REPORT=$(PNR_DIR)/eco_report.txt \
	    ECO_DRC_REPORT=$(PNR_DIR)/eco_drc.rpt $(if $(ECO_GATES),ECO_GATES=$(ECO_GATES)) \
	    --eval 'pnr-eco: ; $$(OPENROAD_CMD) $(ECO_SCRIPT)' pnr-eco \
	    > $(PNR_DIR)/eco.log 2>&1 || { tail -20 $(PNR_DIR)/eco.log; exit 1; }
	grep "^eco:" $(PNR_DIR)/eco.log | grep -v "^eco:   " | head -40
	$(MAKE) --no-print-directory -f $(PNR_ROOT)/tools/pnr.mk PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	    PNR_CONFIG=$(PNR_CONFIG) PNR_NICKNAME=$(PNR_NICKNAME) PNR_FLOW_SDC=$(PNR_FLOW_SDC) pnr-tree-sdc.5_route $(pnr_final_steps)

# Hold the routed ECO to the floorplan and scan targets
# The ECO keeps the frozen placement, so the density before repair is read
# from the frozen design's global placement.
eco-check-floorplan: $(PNR_DIR)/eco.hash
	python3 $(PNR_ROOT)/scripts/check_floorplan.py --def $(PNR_DIR)/final.def \
	    --global-def $(ECO_FROZEN_DIR)/global.def --config $(PNR_CONFIG) \
	    --chains $(PNR_DIR)/scan_chains.json --macros $(PNR_MACROS)

# Shrink the routed picture for the documents
eco-picture: $(PNR_DIR)/eco.hash
	magick $(PNR_DIR)/layout_full.png -resize 900x900 -colors 64 $(PNR_ROOT)/doc/$(PNR_PICTURES).png
endif
