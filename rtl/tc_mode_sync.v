// Mode word crossing

module tc_mode_sync (
    input  ring_clk,
    input  ring_cross_rst,
    input  mode_run_ring,
    input  core_clk,
    input  core_cross_rst,
    output mode_run_core
);

    reg  request;
    reg  held_run;
    reg  resend;
    reg  acknowledge;
    reg  run_core;
    wire request_sync;
    wire acknowledge_sync;

    // Synchronize the acknowledge into the ring domain
    // It resets to busy so that a stale acknowledge is never taken.
    tc_sync #(
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(ring_clk),
        .rst(ring_cross_rst),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // Send on a change and after every reset
    // The request toggles once for each word, and the sender is idle while
    // the synchronized acknowledge equals it.
    wire ring_idle = (acknowledge_sync == request);
    wire send = ring_idle & (resend | (held_run != mode_run_ring));

    always @(posedge ring_clk) begin
        if (ring_cross_rst) begin
            request <= 1'b0;
            resend <= 1'b1;
        end else if (send) begin
            held_run <= mode_run_ring;
            request <= ~request;
            resend <= 1'b0;
        end
    end

    // Synchronize the request into the core domain
    tc_sync #(
        .RESET_VALUE(1'b0)
    ) u_request_sync (
        .clk(core_clk),
        .rst(core_cross_rst),
        .d(request),
        .q(request_sync)
    );

    // Take the held word on each request toggle
    always @(posedge core_clk) begin
        if (core_cross_rst) begin
            acknowledge <= 1'b0;
            run_core <= 1'b1;
        end else begin
            acknowledge <= request_sync;
            if (request_sync != acknowledge) begin
                run_core <= held_run;
            end
        end
    end

    assign mode_run_core = run_core;

endmodule
