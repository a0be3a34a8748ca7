// Fill port

module tc_fill_port (
    input          clk,
    input          rst,
    input          scan_en,
    input          fill_valid,
    input  [1:0]   fill_sel,
    input  [255:0] fill_data,
    output [2:0]   fill_ready,
    input  [1:0]   a_free,
    input  [1:0]   b_free,
    input  [8:0]   c_limit,
    output         a_write,
    output         c_write,
    output         write_buffer,
    output [7:0]   write_beat,
    output [255:0] write_data,
    output         a_loaded,
    output         c_loaded,
    output         b_write,
    output         b_write_buffer,
    output [7:0]   b_write_beat,
    output [255:0] b_write_data,
    output         b_loaded
);

    localparam [1:0] SELECT_A = 2'd0;
    localparam [1:0] SELECT_B = 2'd1;
    localparam [1:0] SELECT_C = 2'd2;

    reg  [2:0]   ready;
    reg  [7:0]   a_count;
    reg          a_target;
    reg  [7:0]   b_count;
    reg          b_target;
    reg  [8:0]   c_count;
    reg          a_write_q;
    reg          b_take_q;
    reg          c_write_q;
    reg          buffer_q;
    reg  [7:0]   beat_q;
    reg  [255:0] data_q;
    reg          b_write_q;
    reg          b_buffer_q;
    reg  [7:0]   b_beat_q;
    reg  [255:0] b_data_q;
    wire         data_clk;
    wire         b_data_clk;

    assign fill_ready = ready & {3{~rst}};

    // Decode the beat taken at this edge
    // The ready bits must drop right after the beat that completes a buffer
    // half, yet stay up while the source waits, so the take at the pins
    // feeds the ready and count registers directly.
    wire take_a = fill_valid & (fill_sel == SELECT_A) & fill_ready[0];
    wire take_b = fill_valid & (fill_sel == SELECT_B) & fill_ready[1];
    wire take_c = fill_valid & (fill_sel == SELECT_C) & fill_ready[2];

    wire a_last = (a_count == 8'd255);
    wire b_last = (b_count == 8'd255);

    // Work out the ready bits for both outcomes
    wire a_ready_taken = a_last ? a_free[~a_target] : a_free[a_target];
    wire b_ready_taken = b_last ? b_free[~b_target] : b_free[b_target];
    wire c_ready_taken = ({1'b0, c_count} + 10'd1) < {1'b0, c_limit};
    wire c_ready_idle = c_count < c_limit;

    wire a_ready_next = take_a ? a_ready_taken : a_free[a_target];
    wire b_ready_next = take_b ? b_ready_taken : b_free[b_target];
    wire c_ready_next = take_c ? c_ready_taken : c_ready_idle;

    always @(posedge clk) begin
        if (rst) begin
            ready <= 3'b000;
        end else begin
            ready <= {c_ready_next, b_ready_next, a_ready_next};
        end
    end

    // Count the beats of each matrix
    always @(posedge clk) begin
        if (rst) begin
            a_count <= 8'd0;
            a_target <= 1'b0;
        end else if (take_a) begin
            a_count <= a_count + 8'd1;
            if (a_last) begin
                a_target <= ~a_target;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            b_count <= 8'd0;
            b_target <= 1'b0;
        end else if (take_b) begin
            b_count <= b_count + 8'd1;
            if (b_last) begin
                b_target <= ~b_target;
            end
        end
    end

    // Restart the C count once the accumulator stops taking C
    always @(posedge clk) begin
        if (rst || (c_limit == 9'd0)) begin
            c_count <= 9'd0;
        end else if (take_c) begin
            c_count <= c_count + 9'd1;
        end
    end

    // Register the beat and its place
    always @(posedge clk) begin
        if (rst) begin
            a_write_q <= 1'b0;
            b_take_q <= 1'b0;
            c_write_q <= 1'b0;
            buffer_q <= 1'b0;
            beat_q <= 8'd0;
        end else begin
            a_write_q <= take_a;
            b_take_q <= take_b;
            c_write_q <= take_c;
            if (fill_valid) begin
                buffer_q <= (fill_sel == SELECT_B) ? b_target : a_target;
                case (fill_sel)
                    SELECT_A: beat_q <= a_count;
                    SELECT_B: beat_q <= b_count;
                    default: beat_q <= c_count[7:0];
                endcase
            end
        end
    end

    tc_clock_gate u_data_gate (
        .clk(clk),
        .enable(fill_valid),
        .force_open(rst),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= fill_data;
    end

    // Carry B one more stage towards the south arm
    always @(posedge clk) begin
        if (rst) begin
            b_write_q <= 1'b0;
            b_buffer_q <= 1'b0;
            b_beat_q <= 8'd0;
        end else begin
            b_write_q <= b_take_q;
            if (b_take_q) begin
                b_buffer_q <= buffer_q;
                b_beat_q <= beat_q;
            end
        end
    end

    tc_clock_gate u_b_data_gate (
        .clk(clk),
        .enable(b_take_q),
        .force_open(rst),
        .test_enable(scan_en),
        .gated_clk(b_data_clk)
    );

    always @(posedge b_data_clk) begin
        b_data_q <= data_q;
    end

    // Report each complete matrix with its last write
    assign a_write = a_write_q;
    assign c_write = c_write_q;
    assign write_buffer = buffer_q;
    assign write_beat = beat_q;
    assign write_data = data_q;
    assign a_loaded = a_write_q & (beat_q == 8'd255);
    assign c_loaded = c_write_q & (beat_q == 8'd255);

    assign b_write = b_write_q;
    assign b_write_buffer = b_buffer_q;
    assign b_write_beat = b_beat_q;
    assign b_write_data = b_data_q;
    assign b_loaded = b_write_q & (b_beat_q == 8'd255);

endmodule
