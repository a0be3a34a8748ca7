# Simulation on Poppy

SIM := poppy sim
SIM_SEED ?= 1
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_DIR := $(BUILD)/sim
SIM_STEP_UNITS := $(addprefix rtl/,tc_clock_gate.v tc_unpack.v tc_slot_map.v tc_c_align.v tc_slice_mul_array.v \
	tc_product_tree.v tc_limb_shift.v tc_exact_acc.v tc_resolve.v tc_round_pack.v tc_step_context.v tc_step_pipe.v)
SIM_RESOLVE_UNITS := $(addprefix rtl/,tc_clock_gate.v tc_resolve.v tc_round_pack.v)
BENCH_FILES := $(addprefix $(if $(ECO_SOURCE_FILES),$(ECO_SOURCE)/),tb/tc_bench_pkg.sv tb/fakeram_256x64.v tb/fakeregfile_128x64.v tb/soapberry_tc_tb.sv)
BENCH_TESTS := workload numeric random lead stall chain core_reset core_reset_short ring_reset ring run_change test_mode
DIRECTED_FILES := $(addprefix $(if $(ECO_SOURCE_FILES),$(ECO_SOURCE)/),tb/tc_bench_pkg.sv tb/fakeram_256x64.v tb/fakeregfile_128x64.v tb/soapberry_tc_directed_tb.sv)
DIRECTED_TESTS := low_slot timing

.PHONY: check-model unit-tests unit-step-pipe unit-step-pipe-m32 unit-resolve bench-sim bench-directed-sim

# Reference model against exact rationals
check-model:
	python3 model/check_model.py

unit-tests: unit-step-pipe unit-step-pipe-m32 unit-resolve

# Step pipeline against the model, at 16 and at 32 multipliers
unit-step-pipe: STEP_MULTS := 16
unit-step-pipe: STEP_RUN := unit_step_pipe
unit-step-pipe-m32: STEP_MULTS := 32
unit-step-pipe-m32: STEP_RUN := unit_step_pipe_m32

unit-step-pipe unit-step-pipe-m32:
	@mkdir -p $(SIM_DIR)
	python3 tb/unit/tc_step_pipe_vectors.py --seed $(SIM_SEED) --out $(SIM_DIR)/$(STEP_RUN).hex
	$(SIM) -v $(SIM_CELL_MODELS) $(SIM_STEP_UNITS) tb/unit/tc_step_pipe_tb.sv --top tc_step_pipe_tb \
	    -G MULTS=$(STEP_MULTS) --seed $(SIM_SEED) +vectors=$(SIM_DIR)/$(STEP_RUN).hex | tee $(SIM_DIR)/$(STEP_RUN).log
	tail -n 1 $(SIM_DIR)/$(STEP_RUN).log | grep -qE "^[0-9]+ passed, 0 failed"

# Resolve and round against the model
unit-resolve:
	@mkdir -p $(SIM_DIR)
	python3 tb/unit/resolve_vectors.py --seed $(SIM_SEED) --out $(SIM_DIR)/resolve_vectors.hex
	$(SIM) -v $(SIM_CELL_MODELS) $(SIM_RESOLVE_UNITS) tb/unit/tc_resolve_tb.sv --top tc_resolve_tb \
	    --seed $(SIM_SEED) +vectors=$(SIM_DIR)/resolve_vectors.hex | tee $(SIM_DIR)/unit_resolve.log
	tail -n 1 $(SIM_DIR)/unit_resolve.log | grep -qE "[0-9]+ passed, 0 failed$$"

# Top-level bench, every run, four-state
bench-sim:
	@mkdir -p $(SIM_DIR)
	@failed=0; for test in $(BENCH_TESTS); do \
	    echo "bench: $$test"; \
	    if $(SIM) -v $(SIM_CELL_MODELS) $(addprefix +define+,$(RTL_DEFINES)) $(RTL_FILES) $(BENCH_FILES) --top soapberry_tc_tb --seed $(SIM_SEED) \
	        +test=$$test +period_ns=$(CORE_PERIOD_NS) > $(SIM_DIR)/bench_$$test.log 2>&1 \
	        && [ "$$(tail -n 1 $(SIM_DIR)/bench_$$test.log)" = "BENCH PASS" ]; then \
	        echo "  passed"; \
	    else \
	        echo "  FAILED: $$(grep -m1 'BENCH FAIL' $(SIM_DIR)/bench_$$test.log || grep -m1 -E 'Error|error' $(SIM_DIR)/bench_$$test.log)"; failed=$$((failed + 1)); \
	    fi; \
	done; [ $$failed -eq 0 ]

# Directed bench, every run, four-state
bench-directed-sim:
	@mkdir -p $(SIM_DIR)
	@failed=0; for test in $(DIRECTED_TESTS); do \
	    echo "directed bench: $$test"; \
	    if $(SIM) -v $(SIM_CELL_MODELS) $(addprefix +define+,$(RTL_DEFINES)) $(RTL_FILES) $(DIRECTED_FILES) \
	        --top soapberry_tc_directed_tb --seed $(SIM_SEED) +test=$$test +period_ns=$(CORE_PERIOD_NS) > $(SIM_DIR)/directed_$$test.log 2>&1 \
	        && [ "$$(tail -n 1 $(SIM_DIR)/directed_$$test.log)" = "BENCH PASS" ]; then \
	        echo "  passed"; \
	    else \
	        echo "  FAILED: $$(grep -m1 'BENCH FAIL' $(SIM_DIR)/directed_$$test.log || grep -m1 -E 'Error|error' $(SIM_DIR)/directed_$$test.log)"; failed=$$((failed + 1)); \
	    fi; \
	done; [ $$failed -eq 0 ]
