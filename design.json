{
  "top": "soapberry_tc",
  "files": [
    "rtl/tc_sync.v",
    "rtl/tc_reset_sync.v",
    "rtl/tc_reset_ctrl.v",
    "rtl/tc_clock_gate.v",
    "rtl/tc_mode_sync.v",
    "rtl/tc_status_sync.v",
    "rtl/tc_ring.v",
    "rtl/tc_sram_sp_256x64.v",
    "rtl/tc_sram_1r1w_128x64.v",
    "rtl/tc_unpack.v",
    "rtl/tc_c_align.v",
    "rtl/tc_slot_map.v",
    "rtl/tc_slice_mul_array.v",
    "rtl/tc_product_tree.v",
    "rtl/tc_limb_shift.v",
    "rtl/tc_exact_acc.v",
    "rtl/tc_resolve.v",
    "rtl/tc_round_pack.v",
    "rtl/tc_step_context.v",
    "rtl/tc_step_pipe.v",
    "rtl/tc_fill_port.v",
    "rtl/tc_cmd_port.v",
    "rtl/tc_sequencer.v",
    "rtl/tc_operand_buffers.v",
    "rtl/tc_acc_banks.v",
    "rtl/tc_result_port.v",
    "rtl/soapberry_tc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "soapberry_tc_tb",
    "files": ["tb/tc_bench_pkg.sv", "tb/fakeram_256x64.v", "tb/fakeregfile_128x64.v", "tb/soapberry_tc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=numeric",
      "+test=random",
      "+test=lead",
      "+test=stall",
      "+test=chain",
      "+test=core_reset",
      "+test=core_reset_short",
      "+test=ring_reset",
      "+test=ring",
      "+test=run_change",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tc_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/soapberry_tc.flow.sdc"]},
  "goal": {"figure": "bench_max_step_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Hybrid Precision-Scalable Reduction Tree MACs"]}
}
