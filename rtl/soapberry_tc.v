// Soapberry-TC tile

// The derivative sets its multiplier count by a define, since its testbench
// cannot override parameters.
`ifndef SOAPBERRY_TC_MULTS
`define SOAPBERRY_TC_MULTS 16
`endif

module soapberry_tc #(
    parameter MULTS = `SOAPBERRY_TC_MULTS
) (
    input          core_clk,
    input          core_rst_n,
    input          fill_valid,
    input  [1:0]   fill_sel,
    input  [255:0] fill_data,
    output [2:0]   fill_ready,
    input          cmd_valid,
    input  [31:0]  cmd_data,
    output         cmd_ready,
    output         res_valid,
    output [255:0] res_data,
    input          res_ready,
    input          ring_clk,
    input          ring_rst_n,
    input  [7:0]   ring_in,
    output [7:0]   ring_out,
    input          test_mode,
    input          scan_en,
    input  [16:0]  scan_in,
    output [16:0]  scan_out
);

    wire         core_rst;
    wire         core_cross_rst;
    wire         ring_rst;
    wire         ring_cross_rst;
    wire         mode_run_ring;
    wire         mode_run_core;
    wire [7:0]   status_core;
    wire [7:0]   status_ring;

    wire         pop;
    wire         head_valid;
    wire         head_pass;
    wire         head_nop;
    wire         head_acc;
    wire         head_hold;
    wire         queued;

    wire [1:0]   a_free;
    wire [1:0]   b_free;
    wire [8:0]   c_limit;
    wire         a_write;
    wire         c_write;
    wire         write_buffer;
    wire [7:0]   write_beat;
    wire [255:0] write_data;
    wire         a_loaded;
    wire         c_loaded;
    wire         b_write;
    wire         b_write_buffer;
    wire [7:0]   b_write_beat;
    wire [255:0] b_write_data;
    wire         b_loaded;

    wire         step_read;
    wire         step_buffer;
    wire [2:0]   step_s;
    wire [4:0]   step_i;
    wire [4:0]   step_j;
    wire         drain_start;
    wire         drain_read;
    wire [7:0]   drain_beat;
    wire [8:0]   drain_count;
    wire [255:0] drain_data;

    wire         step_valid;
    wire [9:0]   step_tag;
    wire [63:0]  a0;
    wire [63:0]  a1;
    wire [63:0]  a2;
    wire [63:0]  a3;
    wire [63:0]  b0;
    wire [63:0]  b1;
    wire [63:0]  b2;
    wire [63:0]  b3;
    wire [63:0]  c;
    wire         result_valid;
    wire [63:0]  result;
    wire [9:0]   result_tag;

    // Resets and the register ring
    tc_reset_ctrl u_reset_ctrl (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(core_rst_n),
        .ring_rst_n(ring_rst_n),
        .test_mode(test_mode),
        .core_rst(core_rst),
        .core_cross_rst(core_cross_rst),
        .ring_rst(ring_rst),
        .ring_cross_rst(ring_cross_rst)
    );

    tc_ring #(
        .MULTS(MULTS)
    ) u_ring (
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in(ring_in),
        .ring_out(ring_out),
        .mode_run(mode_run_ring),
        .status(status_ring)
    );

    tc_mode_sync u_mode_sync (
        .ring_clk(ring_clk),
        .ring_cross_rst(ring_cross_rst),
        .mode_run_ring(mode_run_ring),
        .core_clk(core_clk),
        .core_cross_rst(core_cross_rst),
        .mode_run_core(mode_run_core)
    );

    tc_status_sync u_status_sync (
        .core_clk(core_clk),
        .core_cross_rst(core_cross_rst),
        .status_core(status_core),
        .ring_clk(ring_clk),
        .ring_cross_rst(ring_cross_rst),
        .status_ring(status_ring)
    );

    // Ports
    tc_fill_port u_fill_port (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .fill_valid(fill_valid),
        .fill_sel(fill_sel),
        .fill_data(fill_data),
        .fill_ready(fill_ready),
        .a_free(a_free),
        .b_free(b_free),
        .c_limit(c_limit),
        .a_write(a_write),
        .c_write(c_write),
        .write_buffer(write_buffer),
        .write_beat(write_beat),
        .write_data(write_data),
        .a_loaded(a_loaded),
        .c_loaded(c_loaded),
        .b_write(b_write),
        .b_write_buffer(b_write_buffer),
        .b_write_beat(b_write_beat),
        .b_write_data(b_write_data),
        .b_loaded(b_loaded)
    );

    tc_cmd_port u_cmd_port (
        .clk(core_clk),
        .rst(core_rst),
        .cmd_valid(cmd_valid),
        .cmd_data(cmd_data),
        .cmd_ready(cmd_ready),
        .pop(pop),
        .head_valid(head_valid),
        .head_pass(head_pass),
        .head_nop(head_nop),
        .head_acc(head_acc),
        .head_hold(head_hold),
        .queued(queued)
    );

    tc_result_port u_result_port (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .res_ready(res_ready),
        .res_valid(res_valid),
        .res_data(res_data),
        .drain_start(drain_start),
        .drain_read(drain_read),
        .drain_beat(drain_beat),
        .drain_count(drain_count),
        .drain_data(drain_data)
    );

    // Control
    tc_sequencer #(
        .MULTS(MULTS)
    ) u_sequencer (
        .clk(core_clk),
        .rst(core_rst),
        .mode_run(mode_run_core),
        .head_valid(head_valid),
        .head_pass(head_pass),
        .head_nop(head_nop),
        .head_acc(head_acc),
        .head_hold(head_hold),
        .queued(queued),
        .pop(pop),
        .a_loaded(a_loaded),
        .a_loaded_buffer(write_buffer),
        .b_loaded(b_loaded),
        .b_loaded_buffer(b_write_buffer),
        .c_loaded(c_loaded),
        .a_free(a_free),
        .b_free(b_free),
        .c_limit(c_limit),
        .drain_count(drain_count),
        .drain_start(drain_start),
        .step_read(step_read),
        .step_buffer(step_buffer),
        .step_s(step_s),
        .step_i(step_i),
        .step_j(step_j),
        .status(status_core)
    );

    // Memories
    tc_operand_buffers u_operand_buffers (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .a_write(a_write),
        .a_write_buffer(write_buffer),
        .a_write_beat(write_beat),
        .a_write_data(write_data),
        .b_write(b_write),
        .b_write_buffer(b_write_buffer),
        .b_write_beat(b_write_beat),
        .b_write_data(b_write_data),
        .step_read(step_read),
        .step_buffer(step_buffer),
        .step_s(step_s),
        .step_i(step_i),
        .step_j(step_j),
        .a0(a0),
        .a1(a1),
        .a2(a2),
        .a3(a3),
        .b0(b0),
        .b1(b1),
        .b2(b2),
        .b3(b3)
    );

    tc_acc_banks u_acc_banks (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .step_read(step_read),
        .step_i(step_i),
        .step_j(step_j),
        .drain_read(drain_read),
        .drain_beat(drain_beat),
        .drain_data(drain_data),
        .c_write(c_write),
        .c_write_beat(write_beat),
        .c_write_data(write_data),
        .result_valid(result_valid),
        .result(result),
        .result_tag(result_tag),
        .step_valid(step_valid),
        .step_tag(step_tag),
        .c(c)
    );

    // Datapath
    tc_step_pipe #(
        .MULTS(MULTS)
    ) u_step_pipe (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .step_valid(step_valid),
        .a0(a0),
        .a1(a1),
        .a2(a2),
        .a3(a3),
        .b0(b0),
        .b1(b1),
        .b2(b2),
        .b3(b3),
        .c(c),
        .step_tag(step_tag),
        .result_valid(result_valid),
        .result(result),
        .result_tag(result_tag)
    );

    // Tie off the scan outputs until the chains are stitched after placement
    assign scan_out = 17'd0;

endmodule
