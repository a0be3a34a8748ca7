# Layout checks on Poppy and OpenROAD

# Inputs
# The checks read the final layout by default. CHECK_STAGE=placed points them
# at the placed design instead.
CHECK_STAGE ?= final
CHECK_NETLIST ?= $(BUILD)/pnr/$(CHECK_STAGE).v
CHECK_DEF ?= $(BUILD)/pnr/$(CHECK_STAGE).def
CHECK_CHAINS ?= $(BUILD)/pnr/scan_chains.json
CHECK_SPEF ?=
CHECK_SIGNOFF_SPEF ?= $(BUILD)/signoff/$(DESIGN)/parasitics/SS.spef
CHECK_FLOW_SPEF ?= $(PNR_RESULTS)/6_final.spef
CHECKS_DIR ?= $(BUILD)/checks/$(CHECK_STAGE)

CHECK_SIM := poppy sim --threads 4 --seed 1 --timescale 1ns/1ps
CHECK_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CHECK_MACRO_MODELS := tb/tc_bench_pkg.sv tb/fakeram_256x64.v tb/fakeregfile_128x64.v
CHECK_GATE_FILES = -nospecify $(addprefix -v ,$(CHECK_CELL_MODELS) $(CHECKS_DIR)/cell_flavors.v) \
    $(CHECK_MACRO_MODELS) $(CHECK_NETLIST)
CHECK_RTL_FILES = $(addprefix -v ,$(CHECK_CELL_MODELS)) $(addprefix +define+,$(RTL_DEFINES)) $(CHECK_MACRO_MODELS) $(RTL_FILES)

.PHONY: check-scan check-reset-x check-clocks

# Give the LVT and SLVT cells a model
define check_cell_flavors
	@test -n "$(CHECK_CELL_MODELS)" || { echo "$@: no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_flavors.py --out $(CHECKS_DIR)/cell_flavors.v $(CHECK_CELL_MODELS)
endef

# Shift every scan chain of the netlist
check-scan:
	@test -f $(CHECK_NETLIST) || { echo "check-scan: $(CHECK_NETLIST) is missing (CHECK_STAGE=placed reads the placed netlist)"; exit 1; }
	$(check_cell_flavors)
	python3 tests/scan/chain_table.py --chains $(CHECK_CHAINS) --out $(CHECKS_DIR)/scan/scan_chains.svh
	$(CHECK_SIM) --top scan_shift_tb +incdir+$(CHECKS_DIR)/scan $(CHECK_GATE_FILES) tests/scan/scan_shift_tb.sv \
	    $(CHECK_SCAN_ARGS) 2>&1 | tee $(CHECKS_DIR)/scan_shift.log
	@grep -qE "^scan_shift_tb: [0-9]+ passed, 0 failed$$" $(CHECKS_DIR)/scan_shift.log

# Release both resets from unknown state, on the RTL and on the netlist
check-reset-x:
	@test -f $(CHECK_NETLIST) || { echo "check-reset-x: $(CHECK_NETLIST) is missing (CHECK_STAGE=placed reads the placed netlist)"; exit 1; }
	$(check_cell_flavors)
	@failed=0; \
	for kind in rtl netlist; do \
	    if [ $$kind = rtl ]; then files="$(CHECK_RTL_FILES)"; else files="$(CHECK_GATE_FILES)"; fi; \
	    log=$(CHECKS_DIR)/reset_x_$$kind.log; \
	    echo "check-reset-x: $$kind"; \
	    if $(CHECK_SIM) --top reset_x_tb $$files tests/reset/reset_x_tb.sv $(CHECK_RESET_ARGS) > $$log 2>&1; then :; fi; \
	    grep -E "^(PASS|FAIL) |^reset_x_tb: [0-9]+ passed|rror" $$log | sed 's/^/  /' || true; \
	    grep -qE "^reset_x_tb: [0-9]+ passed, 0 failed$$" $$log || failed=$$((failed + 1)); \
	done; \
	echo "check-reset-x: $$((2 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Report clock arrival, skew, hold buffers, SLVT and utilization
# The final layout takes the sign-off SPEF when it is newer than the DEF, since
# an older one belongs to an earlier layout, and else the flow's own SPEF. A
# SPEF named in CHECK_SPEF must exist.
check-clocks:
	@test -f $(CHECK_DEF) || { echo "check-clocks: $(CHECK_DEF) is missing (CHECK_STAGE=placed reads the placed layout)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@if [ -n "$(CHECK_SPEF)" ] && [ ! -f "$(CHECK_SPEF)" ]; then echo "check-clocks: $(CHECK_SPEF) is missing"; exit 1; fi
	@spef="$(CHECK_SPEF)"; \
	if [ -z "$$spef" ] && [ "$(CHECK_STAGE)" = final ]; then \
	    if [ -f $(CHECK_SIGNOFF_SPEF) ] && [ $(CHECK_SIGNOFF_SPEF) -nt $(CHECK_DEF) ]; then \
	        spef=$(CHECK_SIGNOFF_SPEF); \
	    elif [ -f $(CHECK_FLOW_SPEF) ]; then \
	        spef=$(CHECK_FLOW_SPEF); \
	    fi; \
	fi; \
	scripts/clock_report.tcl --design $(HANDOFF_NAME) --sdc $(abspath $(SIGNOFF_FUNC_SDC)) --def $(CHECK_DEF) $${spef:+--spef $$spef} --platform $(FLOW_HOME)/platforms/asap7 \
	    --json $(CHECKS_DIR)/clock_report.json --macros $(MACROS) \
	    $(CHECK_CLOCK_ARGS) 2>&1 | tee $(CHECKS_DIR)/clock_report.log | grep -v '^\[INFO'

# Trace the core clock's latest and earliest sinks at the tree, global route or final stage
# CLOCK_PATH_SINKS in the environment names other sinks to trace.
CLOCK_PATHS_STAGE ?= cts

.PHONY: clock-paths

clock-paths:
	cd $(PNR_DIR) && $(ORFS) PNR_DIR=$(PNR_DIR) REPORT_STAGE=$(CLOCK_PATHS_STAGE) \
	    REPORT_ODB=$(pnr_report_odb.$(CLOCK_PATHS_STAGE)) REPORT_SDC=$(pnr_report_sdc.$(CLOCK_PATHS_STAGE)) \
	    --eval 'pnr-report: ; $$(OPENROAD_CMD) $(PNR_ROOT)/flow/clock_paths.tcl' pnr-report \
	    > $(PNR_DIR)/clock_paths_$(CLOCK_PATHS_STAGE).log 2>&1
	grep "^clock_paths\|^  " $(PNR_DIR)/clock_paths_$(CLOCK_PATHS_STAGE).log

# Workload activity of the placed netlist
# The released bench's workload runs on the placed netlist and dumps the
# toggles of the whole run as SAIF, which the placed drop check reads. The
# whole run takes about 45 minutes at 32 multipliers, and ACTIVITY_ARGS=
# +stop_ns=N cuts it short after N ns from the start. OpenROAD's SAIF reader
# takes a single top instance, so the block that poppy writes for the bench's
# package is left out.
ACTIVITY_NETLIST ?= $(BUILD)/pnr/placed.v
ACTIVITY_DIR ?= $(BUILD)/checks/placed/activity
ACTIVITY_FILES = $(addprefix -v ,$(CHECK_CELL_MODELS) $(ACTIVITY_DIR)/cell_flavors.v) $(CHECK_MACRO_MODELS) \
    $(ACTIVITY_NETLIST) tb/soapberry_tc_tb.sv tests/power/workload_saif_tb.sv

.PHONY: placed-activity

placed-activity:
	@test -f $(ACTIVITY_NETLIST) || { echo "placed-activity: $(ACTIVITY_NETLIST) is missing (make place)"; exit 1; }
	@test -n "$(CHECK_CELL_MODELS)" || { echo "$@: no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(ACTIVITY_DIR)
	python3 scripts/cell_flavors.py --out $(ACTIVITY_DIR)/cell_flavors.v $(CHECK_CELL_MODELS)
	poppy verilate --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	    $(addprefix -D,$(RTL_DEFINES)) -Itb --top-module workload_saif_tb --Mdir $(ACTIVITY_DIR)/obj -o workload -j 4 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(ACTIVITY_FILES) > $(ACTIVITY_DIR)/build.log 2>&1 \
	    || { tail -20 $(ACTIVITY_DIR)/build.log; exit 1; }
	rm -f $(ACTIVITY_DIR)/workload.saif.part
	stdbuf -oL $(ACTIVITY_DIR)/obj/workload +verilator+seed+1 +test=workload +period_ns=$(CORE_PERIOD_NS) \
	    +saif=$(ACTIVITY_DIR)/workload.saif.part $(ACTIVITY_ARGS) 2>&1 | tee $(ACTIVITY_DIR)/run.log | grep -E "workload:|BENCH"
	@grep -q "^BENCH PASS\|^workload_saif_tb: stopped at" $(ACTIVITY_DIR)/run.log || { echo "placed-activity: the workload failed"; exit 1; }
	@! grep -q "BENCH FAIL" $(ACTIVITY_DIR)/run.log || { echo "placed-activity: the workload failed"; exit 1; }
	awk 'BEGIN { keep = 1 } /^ \(INSTANCE / { keep = ($$2 == "workload_saif_tb") } /^\)/ { keep = 1 } keep' \
	    $(ACTIVITY_DIR)/workload.saif.part > $(ACTIVITY_DIR)/workload.saif
	rm $(ACTIVITY_DIR)/workload.saif.part
