# Place and route on laypnr

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_BUILD ?= $(or $(BUILD),build)
PNR_DIR ?= $(PNR_ROOT)/$(PNR_BUILD)/pnr
PNR_CONFIG ?= $(PNR_ROOT)/$(or $(FLOW_CONFIG),flow/config.mk)
PNR_NETLIST ?= $(PNR_BUILD)/synth/soapberry_tc.v
PNR_MACROS ?= $(or $(MACROS),24)
PNR_PICTURES ?= $(or $(PICTURES),layout)
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE := /usr/local/bin/laypnr
PNR_VIEWER ?= openroad
PNR_THREADS := 8
PNR_FLOW_SDC ?= $(or $(DESIGN_FLOW_SDC),constraints/soapberry_tc.flow.sdc)

# The flow files its results under the design's nickname, which each flow
# configuration sets to the design's name.
PNR_NICKNAME ?= $(or $(DESIGN),soapberry_tc)
PNR_RESULTS = $(PNR_DIR)/results/asap7/$(PNR_NICKNAME)/base
PNR_LOGS = $(PNR_DIR)/logs/asap7/$(PNR_NICKNAME)/base
PNR_TOOL_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | tail -n 1)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(PNR_CONFIG) \
	WORK_HOME=$(PNR_DIR) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
	CTS_ARGS="$(PNR_CTS_ARGS)" \
	POST_DETAIL_ROUTE_TCL=$(PNR_ROOT)/tools/route_repair.tcl

# Stages
# A stage reruns when the hash of its inputs differs from the one that its
# last good run stored in PNR_DIR/STAGE.hash. The inputs take in the stage
# before, so a change reruns its own stage and all that follow.
pnr_netlist_inputs = $(PNR_NETLIST) $(wildcard $(PNR_ROOT)/constraints/*) $(sort $(PNR_ROOT)/flow/config.mk $(PNR_CONFIG)) \
	$(PNR_ROOT)/tools/pnr.mk
pnr_netlist_steps = pnr-read-netlist do-1_synth pnr-keep-sdc.1_synth
pnr_netlist_output = $(PNR_RESULTS)/1_synth.odb

pnr_floorplan_after = netlist
pnr_floorplan_inputs = $(PNR_ROOT)/flow/floorplan.tcl $(PNR_ROOT)/flow/scan_swap.tcl \
	$(addprefix $(PNR_ROOT)/,$(FLOORPLAN_SCRIPTS))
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
pnr_grid_inputs = $(PNR_ROOT)/flow/pdn.tcl $(PNR_ROOT)/flow/pins.tcl $(addprefix $(PNR_ROOT)/,$(GRID_SCRIPTS))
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

# Clock tree, with the tree builder's own limits on skew and sink slew
PNR_CTS_ARGS = -max_skew 40 -max_slew 60

pnr_cts_after = detail
pnr_cts_inputs = $(PNR_ROOT)/flow/cts_setup.tcl $(PNR_ROOT)/flow/cts_finish.tcl $(PNR_ROOT)/flow/post_cts.tcl \
	$(PNR_ROOT)/flow/report_stage.tcl $(addprefix $(PNR_ROOT)/,$(CTS_SCRIPTS))
pnr_cts_steps = do-4_1_cts do-4_cts pnr-tree-sdc.4_cts pnr-report.cts
pnr_cts_output = $(PNR_RESULTS)/4_cts.odb

pnr_global_route_after = cts
pnr_global_route_steps = do-5_1_grt pnr-tree-sdc.5_1_grt pnr-report.global_route
pnr_global_route_output = $(PNR_RESULTS)/5_1_grt.odb

pnr_detail_route_after = global_route
pnr_detail_route_inputs = $(PNR_ROOT)/tools/route_repair.tcl
pnr_detail_route_steps = do-5_2_route pnr-route-summary
pnr_detail_route_output = $(PNR_RESULTS)/5_2_route.odb

pnr_fill_after = detail_route
pnr_fill_inputs = $(PNR_ROOT)/flow/check_fill.tcl $(PNR_ROOT)/flow/fill_setup.tcl
pnr_fill_steps = do-5_3_fillcell do-5_route do-5_route.sdc pnr-check-fill
pnr_fill_output = $(PNR_RESULTS)/5_route.odb

pnr_final_after = fill
pnr_final_inputs = $(PNR_ROOT)/flow/final_rc.tcl $(PNR_ROOT)/flow/layout_image.tcl
pnr_final_steps = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report pnr-report.final do-gds pnr-write-final
pnr_final_output = $(PNR_DIR)/final.gds

PNR_STAGES = netlist floorplan macros taps grid global resize detail export cts global_route detail_route fill final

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
	        PNR_CONFIG=$(PNR_CONFIG) PNR_NICKNAME=$(PNR_NICKNAME) PNR_FLOW_SDC=$(PNR_FLOW_SDC) $(pnr_$(1)_steps) && echo $$$$hash > $$@; \
	fi
	@test -f $$@
endef

$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

.PHONY: floorplan place cts route final pnr hold-stages layout-image congestion-image layout-picture check-floorplan pnr-force \
	pnr-read-netlist pnr-write-placed pnr-route-summary pnr-check-fill pnr-write-final

floorplan: $(PNR_DIR)/grid.hash

place: $(PNR_DIR)/export.hash

cts: $(PNR_DIR)/cts.hash

route: $(PNR_DIR)/fill.hash

final: $(PNR_DIR)/final.hash

pnr: $(PNR_DIR)/export.hash $(PNR_DIR)/final.hash

# Shrink the picture for the documents
layout-image: $(PNR_DIR)/export.hash
	magick $(PNR_DIR)/layout_placed_full.png -resize 50% -colors 64 $(PNR_ROOT)/doc/$(PNR_PICTURES)_placed.png

# Draw the estimated congestion of the placed design for the documents
congestion-image: $(PNR_DIR)/export.hash
	cd $(PNR_DIR) && $(ORFS) PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen \
	    --eval 'pnr-congestion: ; $(PNR_VIEWER) -no_init -no_splash -exit $(PNR_ROOT)/flow/congestion_image.tcl' pnr-congestion \
	    > $(PNR_DIR)/congestion_image.log 2>&1
	magick $(PNR_DIR)/congestion_placed_full.png -resize 700x700 -colors 64 $(PNR_ROOT)/doc/$(PNR_PICTURES)_congestion_placed.png

# Shrink the routed picture for the documents
layout-picture: $(PNR_DIR)/final.hash
	magick $(PNR_DIR)/layout_full.png -resize 900x900 -colors 64 $(PNR_ROOT)/doc/$(PNR_PICTURES).png

check-floorplan: $(PNR_DIR)/export.hash
	python3 $(PNR_ROOT)/scripts/check_floorplan.py --def $(PNR_DIR)/placed.def \
	    --global-def $(PNR_DIR)/global.def --config $(PNR_CONFIG) \
	    --chains $(PNR_DIR)/scan_chains.json --macros $(PNR_MACROS)

pnr-force:

# Read the netlist
# The SDC sources files next to itself, so the flow reads it in place
# through a one-line wrapper rather than a copy.
pnr-read-netlist:
	mkdir -p $(PNR_RESULTS)
	cp $(abspath $(PNR_NETLIST)) $(PNR_RESULTS)/1_2_yosys.v
	echo "source $(PNR_ROOT)/$(PNR_FLOW_SDC)" > $(PNR_RESULTS)/1_2_yosys.sdc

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

# Constraints after the tree
# From the tree on, the wrapper sets clock_tree_built, so that the port
# budgets count from the registers' mean clock arrival.
pnr-tree-sdc.%:
	{ echo "set ::clock_tree_built 1"; echo "source $(PNR_ROOT)/$(PNR_FLOW_SDC)"; } \
	    > $(PNR_RESULTS)/$*.sdc

# Report a stage
pnr_report_odb.cts = 4_cts.odb
pnr_report_odb.global_route = 5_1_grt.odb
pnr_report_odb.final = 6_final.odb
pnr_report_sdc.cts = 4_cts.sdc
pnr_report_sdc.global_route = 5_1_grt.sdc
pnr_report_sdc.final = 6_final.sdc
pnr-report.%:
	cd $(PNR_DIR) && $(ORFS) PNR_DIR=$(PNR_DIR) REPORT_STAGE=$* \
	    REPORT_ODB=$(pnr_report_odb.$*) REPORT_SDC=$(pnr_report_sdc.$*) \
	    --eval 'pnr-report: ; $$(OPENROAD_CMD) $(PNR_ROOT)/flow/report_stage.tcl' pnr-report \
	    > $(PNR_DIR)/report_$*.log 2>&1
	grep "^report_stage\|^worst slack\|^tns" $(PNR_DIR)/report_$*.log

# Trace hold at the ends listed in HOLD_ENDS_FILE through the tree, global route and final stages
hold-stages:
	for step in cts:4_cts global_route:5_1_grt final:6_final; do \
	    stage=$${step%%:*}; odb=$${step##*:}; \
	    cd $(PNR_DIR) && $(ORFS) PNR_DIR=$(PNR_DIR) REPORT_STAGE=$$stage \
	        REPORT_ODB=$$odb.odb REPORT_SDC=$$odb.sdc HOLD_ENDS_FILE=$(abspath $(HOLD_ENDS_FILE)) \
	        --eval 'pnr-report: ; $$(OPENROAD_CMD) $(PNR_ROOT)/flow/hold_stages.tcl' pnr-report \
	        > $(PNR_DIR)/hold_stages_$$stage.log 2>&1; \
	    grep "^hold_stages" $(PNR_DIR)/hold_stages_$$stage.log; \
	done

# Summarize the routers' results
pnr-route-summary:
	grep -h -A12 "GRT-0096" $(PNR_LOGS)/5_1_grt.log | grep "^Total"
	grep -h "GRT-9011" $(PNR_LOGS)/5_1_grt.log | tail -1
	grep -h "Number of violations" $(PNR_LOGS)/5_2_route.log | tail -1
	grep -h "DRT-9910\|Total wire length =" $(PNR_LOGS)/5_2_route.log | tail -1

# Check that fill covers every row
pnr-check-fill:
	cd $(PNR_DIR) && $(ORFS) PNR_DIR=$(PNR_DIR) CHECK_ODB=$(PNR_RESULTS)/5_route.odb \
	    --eval 'pnr-fill: ; $$(OPENROAD_CMD) $(PNR_ROOT)/flow/check_fill.tcl' pnr-fill \
	    > $(PNR_DIR)/check_fill.log 2>&1 || { tail -5 $(PNR_DIR)/check_fill.log; exit 1; }
	tail -1 $(PNR_DIR)/check_fill.log

# Write the sign-off inputs and the routed picture
pnr-write-final:
	cd $(PNR_DIR) && $(ORFS) ODB_FILE=$(PNR_RESULTS)/6_final.odb DEF_FILE=$(PNR_DIR)/final.def \
	    --eval 'pnr-def: ; $$(OPENROAD_CMD) $$(SCRIPTS_DIR)/write_def.tcl' pnr-def \
	    > $(PNR_DIR)/final_def.log 2>&1
	cp $(PNR_RESULTS)/6_final.odb $(PNR_DIR)/final.odb
	cp $(PNR_RESULTS)/6_final.v $(PNR_DIR)/final.v
	cp $(PNR_RESULTS)/6_final.gds $(PNR_DIR)/final.gds
	cd $(PNR_DIR) && $(ORFS) PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen \
	    LAYOUT_DEF=$(PNR_DIR)/final.def LAYOUT_IMAGE=$(PNR_DIR)/layout_full.png \
	    --eval 'pnr-image: ; $(PNR_VIEWER) -no_init -no_splash -exit $(PNR_ROOT)/flow/layout_image.tcl' pnr-image \
	    > $(PNR_DIR)/layout_final_image.log 2>&1
	ls -l $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(PNR_DIR)/final.v

# Static drop of the placed design
# The placed layout, its constraints, the feed points and the limits are those
# of the chosen design. OpenROAD solves it from the placed DEF, as the sign-off
# command's solver does, and DROP_EXE=$(PNR_EXE) with DROP_DESIGN set to the
# placed .odb runs it in laypnr instead. The workload's activity is made again
# when the placed netlist is newer, and DROP_ACTIVITY= takes a default one.
DROP_DIR ?= $(PNR_ROOT)/$(PNR_BUILD)/checks/placed_drop
DROP_EXE ?= openroad
DROP_DESIGN ?= $(PNR_DIR)/placed.def
DROP_SDC ?= $(PNR_RESULTS)/3_place.sdc
DROP_SOURCES ?= $(PNR_ROOT)/$(or $(POWER_SOURCES),signoff/power_sources.toml)
DROP_LIMITS ?= $(PNR_ROOT)/signoff/$(PNR_NICKNAME).limits.toml
DROP_ACTIVITY ?= $(PNR_ROOT)/$(PNR_BUILD)/checks/placed/activity/workload.saif
DROP_ACTIVITY_SCOPE ?= workload_saif_tb/bench/dut
DROP_THREADS := 4

.PHONY: check-placed-drop

check-placed-drop:
	@test -f $(DROP_DESIGN) || { echo "check-placed-drop: $(DROP_DESIGN) is missing (make place)"; exit 1; }
	$(if $(DROP_ACTIVITY),@[ $(DROP_ACTIVITY) -nt $(ACTIVITY_NETLIST) ] || $(MAKE) --no-print-directory placed-activity)
	@mkdir -p $(DROP_DIR)
	@status=0; cd $(DROP_DIR) && $(ORFS) WORK_HOME=$(DROP_DIR) NUM_CORES=$(DROP_THREADS) OPENROAD_EXE=$(DROP_EXE) \
	    DROP_DIR=$(DROP_DIR) DROP_DESIGN=$(abspath $(DROP_DESIGN)) DROP_SDC=$(DROP_SDC) DROP_SOURCES=$(DROP_SOURCES) \
	    DROP_LIMITS=$(DROP_LIMITS) DROP_ACTIVITY=$(DROP_ACTIVITY) DROP_ACTIVITY_SCOPE=$(DROP_ACTIVITY_SCOPE) \
	    --eval 'pnr-drop: ; $$(OPENROAD_CMD) $(PNR_ROOT)/flow/placed_drop.tcl' pnr-drop \
	    > $(DROP_DIR)/placed_drop.log 2>&1 || status=$$?; \
	grep "^placed_drop:" $(DROP_DIR)/placed_drop.log || tail -5 $(DROP_DIR)/placed_drop.log; \
	grep -q "^placed_drop: PASS" $(DROP_DIR)/placed_drop.log && [ $$status -eq 0 ]

# Spare-cell report
# Each stage database of SPARE_STAGES that is present is dumped by
# flow/spare_dump.tcl, and the report fails on a stage without one, so a
# layout still being built takes spare-report-placed. An ECO design's report
# reads its base design's stage dumps from the base's own folder and adds
# the ECO's final database as the last stage.
SPARE_STAGES ?= 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 5_route 6_final
SPARE_PLACED_STAGES := 2_floorplan 3_3_place_gp 3_place
SPARE_DIR = $(PNR_DIR)/spares
SPARE_THREADS := 1
SPARE_BASE_DIR = $(if $(ECO_BASE),$(PNR_ROOT)/$(design_build.$(ECO_BASE))/pnr/spares,$(SPARE_DIR))
SPARE_REPORT_STAGES = $(foreach stage,$(SPARE_STAGES),--stage $(stage)=$(SPARE_BASE_DIR)/$(stage).tsv) \
	$(if $(ECO_BASE),--stage $(ECO)/6_final=$(SPARE_DIR)/6_final.tsv)

# One spare of a stage moved by a few sites, for the report's failing run
SPARE_MOVE_STAGE ?= 3_place
SPARE_MOVE ?= spare_g010_nand2_1
SPARE_MOVE_SITES ?= 3
SPARE_MOVE_DIR = $(SPARE_DIR)/moved

.PHONY: spare-dumps spare-report spare-report-placed spare-report-moved

spare-dumps:
	@mkdir -p $(SPARE_DIR)
	@for stage in $(SPARE_STAGES); do \
	    rm -f $(SPARE_DIR)/$$stage.tsv; \
	    if [ ! -f $(PNR_RESULTS)/$$stage.odb ]; then \
	        echo "spare-dumps: $$stage: no database in $(PNR_RESULTS)"; continue; \
	    fi; \
	    ( cd $(PNR_DIR) && $(ORFS) NUM_CORES=$(SPARE_THREADS) SPARE_ODB=$(PNR_RESULTS)/$$stage.odb \
	        SPARE_DUMP=$(SPARE_DIR)/$$stage.tsv \
	        --eval 'spare-dump: ; $$(OPENROAD_CMD) $(PNR_ROOT)/flow/spare_dump.tcl' spare-dump ) \
	        > $(SPARE_DIR)/$$stage.log 2>&1 || { tail -5 $(SPARE_DIR)/$$stage.log; exit 1; }; \
	    echo "spare-dumps: $$stage: $$(grep '^spare_dump:' $(SPARE_DIR)/$$stage.log)"; \
	done

spare-report:
	@[ -n "$(SPARES)" ] || { echo "spare-report: $(DESIGN) has no spare field"; exit 1; }
ifneq ($(ECO_BASE),)
	$(MAKE) --no-print-directory DESIGN=$(ECO_BASE) SPARE_STAGES="$(SPARE_STAGES)" spare-dumps
	$(MAKE) --no-print-directory SPARE_STAGES=6_final spare-dumps
else
	$(MAKE) --no-print-directory SPARE_STAGES="$(SPARE_STAGES)" spare-dumps
endif
	python3 $(PNR_ROOT)/scripts/spare_report.py $(SPARE_REPORT_STAGES) --report $(PNR_DIR)/spare_report.txt

spare-report-placed:
	$(MAKE) --no-print-directory SPARE_STAGES="$(SPARE_PLACED_STAGES)" spare-report

# Run the report with the moved copy as the last stage; it must fail on that spare
spare-report-moved:
	@test -f $(PNR_RESULTS)/$(SPARE_MOVE_STAGE).odb || \
	    { echo "spare-report-moved: $(PNR_RESULTS)/$(SPARE_MOVE_STAGE).odb is missing"; exit 1; }
	$(MAKE) --no-print-directory SPARE_STAGES="$(SPARE_PLACED_STAGES)" spare-dumps
	@mkdir -p $(SPARE_MOVE_DIR)
	cd $(PNR_DIR) && $(ORFS) NUM_CORES=$(SPARE_THREADS) SPARE_ODB=$(PNR_RESULTS)/$(SPARE_MOVE_STAGE).odb \
	    SPARE_MOVE=$(SPARE_MOVE) SPARE_MOVE_SITES=$(SPARE_MOVE_SITES) SPARE_MOVED_ODB=$(SPARE_MOVE_DIR)/moved.odb \
	    --eval 'spare-move: ; $$(OPENROAD_CMD) $(PNR_ROOT)/tests/spares/move_one.tcl' spare-move \
	    > $(SPARE_MOVE_DIR)/move.log 2>&1 || { tail -5 $(SPARE_MOVE_DIR)/move.log; exit 1; }
	grep "^move_one:" $(SPARE_MOVE_DIR)/move.log
	cd $(PNR_DIR) && $(ORFS) NUM_CORES=$(SPARE_THREADS) SPARE_ODB=$(SPARE_MOVE_DIR)/moved.odb \
	    SPARE_DUMP=$(SPARE_MOVE_DIR)/moved.tsv \
	    --eval 'spare-dump: ; $$(OPENROAD_CMD) $(PNR_ROOT)/flow/spare_dump.tcl' spare-dump \
	    > $(SPARE_MOVE_DIR)/dump.log 2>&1 || { tail -5 $(SPARE_MOVE_DIR)/dump.log; exit 1; }
	@status=0; python3 $(PNR_ROOT)/scripts/spare_report.py \
	    $(foreach stage,$(SPARE_PLACED_STAGES),--stage $(stage)=$(SPARE_DIR)/$(stage).tsv) \
	    --stage moved=$(SPARE_MOVE_DIR)/moved.tsv --report $(SPARE_MOVE_DIR)/spare_report.txt \
	    > $(SPARE_MOVE_DIR)/report.log 2>&1 || status=$$?; \
	grep "^FAIL\|^spare_report:" $(SPARE_MOVE_DIR)/report.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL moved: $(SPARE_MOVE) moved" $(SPARE_MOVE_DIR)/report.log; then \
	    echo "spare-report-moved: the report failed on $(SPARE_MOVE), as it must"; \
	else \
	    echo "spare-report-moved: the report did not fail on $(SPARE_MOVE) (exit $$status)"; exit 1; \
	fi
