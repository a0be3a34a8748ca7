// Reset control

module tc_reset_ctrl (
    input  core_clk,
    input  ring_clk,
    input  core_rst_n,
    input  ring_rst_n,
    input  test_mode,
    output core_rst,
    output core_cross_rst,
    output ring_rst,
    output ring_cross_rst
);

    reg  [3:0] stretch_count;
    reg        core_stretch;
    wire       ring_rst_in_core;
    wire       core_rst_in_ring;

    // Synchronize the local resets
    tc_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .rst(core_rst)
    );

    tc_reset_sync u_ring_reset_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .test_mode(test_mode),
        .rst(ring_rst)
    );

    // Stretch the core reset
    // Hold the stretched copy for 12 core cycles (three ring periods) after
    // the core reset ends, because a shorter pulse can fall between two ring
    // clock edges.
    always @(posedge core_clk) begin
        if (core_rst) begin
            stretch_count <= 4'd11;
        end else if (stretch_count != 4'd0) begin
            stretch_count <= stretch_count - 4'd1;
        end
    end

    always @(posedge core_clk) begin
        core_stretch <= core_rst | (stretch_count != 4'd0);
    end

    // Cross each reset into the other domain
    // The copies reset to asserted, so the other domain counts as in reset
    // until it has been sampled.
    tc_sync #(
        .RESET_VALUE(1'b1)
    ) u_ring_reset_to_core (
        .clk(core_clk),
        .rst(core_rst),
        .d(ring_rst),
        .q(ring_rst_in_core)
    );

    tc_sync #(
        .RESET_VALUE(1'b1)
    ) u_core_reset_to_ring (
        .clk(ring_clk),
        .rst(ring_rst),
        .d(core_stretch),
        .q(core_rst_in_ring)
    );

    // Combine the crossing resets
    assign core_cross_rst = core_rst | core_stretch | ring_rst_in_core;
    assign ring_cross_rst = ring_rst | core_rst_in_ring;

endmodule
