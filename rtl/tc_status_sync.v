// Status word crossing

module tc_status_sync (
    input        core_clk,
    input        core_cross_rst,
    input  [7:0] status_core,
    input        ring_clk,
    input        ring_cross_rst,
    output [7:0] status_ring
);

    reg        request;
    reg  [7:0] held_status;
    reg        acknowledge;
    reg  [7:0] status_taken;
    wire       request_sync;
    wire       acknowledge_sync;

    // Synchronize the acknowledge into the core domain
    // It resets to busy so that a stale acknowledge is never taken.
    tc_sync #(
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(core_clk),
        .rst(core_cross_rst),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // Send the status whenever the last word was taken
    // The request toggles once for each word, and the sender is idle while
    // the synchronized acknowledge equals it.
    always @(posedge core_clk) begin
        if (core_cross_rst) begin
            request <= 1'b0;
        end else if (acknowledge_sync == request) begin
            held_status <= status_core;
            request <= ~request;
        end
    end

    // Synchronize the request into the ring domain
    tc_sync #(
        .RESET_VALUE(1'b0)
    ) u_request_sync (
        .clk(ring_clk),
        .rst(ring_cross_rst),
        .d(request),
        .q(request_sync)
    );

    // Take the held word on each request toggle
    always @(posedge ring_clk) begin
        if (ring_cross_rst) begin
            acknowledge <= 1'b0;
            status_taken <= 8'h00;
        end else begin
            acknowledge <= request_sync;
            if (request_sync != acknowledge) begin
                status_taken <= held_status;
            end
        end
    end

    assign status_ring = status_taken;

endmodule
