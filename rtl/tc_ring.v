// Register ring node

module tc_ring #(
    parameter MULTS = 16
) (
    input        ring_clk,
    input        ring_rst,
    input  [7:0] ring_in,
    output [7:0] ring_out,
    output       mode_run,
    input  [7:0] status
);

    localparam [1:0] CAPABILITY = 2'd0;
    localparam [1:0] MODE = 2'd1;
    localparam [1:0] STATUS = 2'd2;

    reg  [7:0] in_byte;
    reg  [7:0] out_byte;
    reg  [7:0] next_byte;
    reg        data_low;
    reg        addressed;
    reg        write;
    reg  [1:0] address;
    reg  [3:0] low_nibble;
    reg  [7:0] read_value;
    reg        run;

    // Only a header leaves with bit 7 set, so the output register's start
    // bit marks the first data byte of a frame in the input register.
    wire       data_high = out_byte[7];
    wire       start = in_byte[7];
    wire       done = in_byte[6];
    wire       data_mark = in_byte[6];
    wire [2:0] hop = in_byte[5:3];
    wire       for_tile = ~done & (hop == 3'd0);
    wire       read_here = addressed & ~write;
    wire       mode_write = data_low & ~start & data_mark & addressed & write & (address == MODE);

    // Select the register to read
    always @(*) begin
        case (address)
            CAPABILITY: read_value = MULTS;
            MODE: read_value = {7'd0, run};
            STATUS: read_value = status;
            default: read_value = 8'h00;
        endcase
    end

    // Rewrite the byte in flight
    // A data byte without its mark is an idle byte from a node in reset
    // upstream. It ends the frame and leaves as 0x00, so a cut write changes
    // no register.
    always @(*) begin
        next_byte = 8'h00;
        if (start) begin
            next_byte = in_byte;
            if (~done & (hop != 3'd0)) begin
                next_byte[5:3] = hop - 3'd1;
            end
            if (for_tile) begin
                next_byte[6] = 1'b1;
            end
        end else if (data_high & data_mark) begin
            next_byte = in_byte;
            if (read_here) begin
                next_byte[3:0] = read_value[7:4];
            end
        end else if (data_low & data_mark) begin
            next_byte = in_byte;
            if (read_here) begin
                next_byte[3:0] = low_nibble;
            end
        end
    end

    // Register the pins and track the frame
    // The input register is cleared in reset as well, so that a start byte
    // sampled at the last reset edge is dropped with the rest of its frame.
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            in_byte <= 8'h00;
            out_byte <= 8'h00;
            data_low <= 1'b0;
        end else begin
            in_byte <= ring_in;
            out_byte <= next_byte;
            data_low <= data_high & ~start & data_mark;
        end
    end

    // Decode the frame header
    always @(posedge ring_clk) begin
        if (start) begin
            addressed <= for_tile;
            write <= in_byte[2];
            address <= in_byte[1:0];
        end
    end

    // Hold the low nibble of a read
    // Both nibbles come from one sample of the register, taken with the
    // second byte, because status can change between the two data bytes.
    always @(posedge ring_clk) begin
        if (data_high) begin
            low_nibble <= read_value[3:0];
        end
    end

    // Write the mode register
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            run <= 1'b1;
        end else if (mode_write) begin
            run <= in_byte[0];
        end
    end

    // Drive idle while in reset
    // Gate the output register with the reset so that the next node samples
    // 0x00 from the third edge after the reset pin falls, one edge before
    // the register itself clears.
    assign ring_out = out_byte & {8{~ring_rst}};
    assign mode_run = run;

endmodule
