// Testbench file list
rtl/soapberry_tc.v
rtl/tc_acc_banks.v
rtl/tc_c_align.v
rtl/tc_clock_gate.v
rtl/tc_cmd_port.v
rtl/tc_exact_acc.v
rtl/tc_fill_port.v
rtl/tc_limb_shift.v
rtl/tc_mode_sync.v
rtl/tc_operand_buffers.v
rtl/tc_product_tree.v
rtl/tc_reset_ctrl.v
rtl/tc_reset_sync.v
rtl/tc_resolve.v
rtl/tc_result_port.v
rtl/tc_ring.v
rtl/tc_round_pack.v
rtl/tc_sequencer.v
rtl/tc_slice_mul_array.v
rtl/tc_slot_map.v
rtl/tc_sram_1r1w_128x64.v
rtl/tc_sram_sp_256x64.v
rtl/tc_status_sync.v
rtl/tc_step_context.v
rtl/tc_step_pipe.v
rtl/tc_sync.v
rtl/tc_unpack.v
tb/tc_bench_pkg.sv
tb/fakeram_256x64.v
tb/fakeregfile_128x64.v
tb/soapberry_tc_tb.sv
