// Result port

module tc_result_port (
    input          clk,
    input          rst,
    input          scan_en,
    input          res_ready,
    output         res_valid,
    output [255:0] res_data,
    input          drain_start,
    output         drain_read,
    output [7:0]   drain_beat,
    output [8:0]   drain_count,
    input  [255:0] drain_data
);

    // Allow three beats between a drain read and its transfer
    // A read issued at one edge can be taken three edges later at the
    // earliest, so three beats in flight keep the drain at a beat a cycle.
    localparam [1:0] MAX_IN_FLIGHT = 2'd3;

    reg         drain_active;
    reg  [8:0]  issued;
    reg         read_q;
    reg  [7:0]  beat_q;
    reg         arrive;
    reg  [1:0]  in_flight;
    reg         out_valid;
    reg  [255:0] out_data;
    reg  [255:0] skid0_data;
    reg  [255:0] skid1_data;
    reg  [1:0]  skid_count;
    reg         skid_write_pointer;
    reg         skid_read_pointer;
    wire        out_clk;
    wire        skid0_clk;
    wire        skid1_clk;

    assign res_valid = out_valid & ~rst;
    assign res_data = out_data;

    // Take the beat at this edge
    // The transfer must change the output register at the same edge, so
    // res_ready drives the output load and the credit count directly.
    wire take = res_valid & res_ready;

    // Issue drain reads in beat order
    // Every read has a place waiting for it when its data arrive, so a
    // stalled result port stops the reads and never drops a beat.
    wire [8:0] next_beat = drain_start ? 9'd0 : issued;
    wire       more = (drain_start | drain_active) & ~next_beat[8];
    wire       room = (in_flight != MAX_IN_FLIGHT) | take;
    wire       issue = more & room;

    always @(posedge clk) begin
        if (rst) begin
            drain_active <= 1'b0;
            issued <= 9'd0;
            read_q <= 1'b0;
            beat_q <= 8'd0;
            arrive <= 1'b0;
            in_flight <= 2'd0;
        end else begin
            drain_active <= more & ~(issue & (next_beat[7:0] == 8'd255));
            issued <= next_beat + {8'd0, issue};
            read_q <= issue;
            if (issue) begin
                beat_q <= next_beat[7:0];
            end
            arrive <= read_q;
            in_flight <= in_flight + {1'b0, issue} - {1'b0, take};
        end
    end

    assign drain_read = read_q;
    assign drain_beat = beat_q;
    assign drain_count = issued;

    // Load the output register from the skid buffer or the banks
    wire out_free = ~out_valid | take;
    wire skid_empty = (skid_count == 2'd0);
    wire load_skid = out_free & ~skid_empty;
    wire load_banks = out_free & skid_empty & arrive;
    wire push = arrive & ~load_banks;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_count <= 2'd0;
            skid_write_pointer <= 1'b0;
            skid_read_pointer <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= ~skid_empty | arrive;
            end
            skid_count <= skid_count + {1'b0, push} - {1'b0, load_skid};
            if (push) begin
                skid_write_pointer <= ~skid_write_pointer;
            end
            if (load_skid) begin
                skid_read_pointer <= ~skid_read_pointer;
            end
        end
    end

    tc_clock_gate u_out_gate (
        .clk(clk),
        .enable(load_skid | load_banks),
        .force_open(rst),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk) begin
        if (load_skid) begin
            out_data <= skid_read_pointer ? skid1_data : skid0_data;
        end else begin
            out_data <= drain_data;
        end
    end

    tc_clock_gate u_skid0_gate (
        .clk(clk),
        .enable(push & ~skid_write_pointer),
        .force_open(rst),
        .test_enable(scan_en),
        .gated_clk(skid0_clk)
    );

    always @(posedge skid0_clk) begin
        skid0_data <= drain_data;
    end

    tc_clock_gate u_skid1_gate (
        .clk(clk),
        .enable(push & skid_write_pointer),
        .force_open(rst),
        .test_enable(scan_en),
        .gated_clk(skid1_clk)
    );

    always @(posedge skid1_clk) begin
        skid1_data <= drain_data;
    end

endmodule
