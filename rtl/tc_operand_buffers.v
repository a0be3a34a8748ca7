// Operand buffers

module tc_operand_buffers (
    input          clk,
    input          rst,
    input          scan_en,
    input          a_write,
    input          a_write_buffer,
    input  [7:0]   a_write_beat,
    input  [255:0] a_write_data,
    input          b_write,
    input          b_write_buffer,
    input  [7:0]   b_write_beat,
    input  [255:0] b_write_data,
    input          step_read,
    input          step_buffer,
    input  [2:0]   step_s,
    input  [4:0]   step_i,
    input  [4:0]   step_j,
    output [63:0]  a0,
    output [63:0]  a1,
    output [63:0]  a2,
    output [63:0]  a3,
    output [63:0]  b0,
    output [63:0]  b1,
    output [63:0]  b2,
    output [63:0]  b3
);

    reg        read_request;
    reg        read_buffer;
    reg  [7:0] a_read_word;
    reg  [7:0] b_read_word;
    reg        read_done;
    reg        read_select;
    reg [63:0] a0_q;
    reg [63:0] a1_q;
    reg [63:0] a2_q;
    reg [63:0] a3_q;
    reg [63:0] b0_q;
    reg [63:0] b1_q;
    reg [63:0] b2_q;
    reg [63:0] b3_q;
    wire       a_operand_clk;
    wire       b_operand_clk;
    wire [63:0] a0_bank0_data;
    wire [63:0] a0_bank1_data;
    wire [63:0] a0_bank2_data;
    wire [63:0] a0_bank3_data;
    wire [63:0] a1_bank0_data;
    wire [63:0] a1_bank1_data;
    wire [63:0] a1_bank2_data;
    wire [63:0] a1_bank3_data;
    wire [63:0] b0_bank0_data;
    wire [63:0] b0_bank1_data;
    wire [63:0] b0_bank2_data;
    wire [63:0] b0_bank3_data;
    wire [63:0] b1_bank0_data;
    wire [63:0] b1_bank1_data;
    wire [63:0] b1_bank2_data;
    wire [63:0] b1_bank3_data;

    // Register the step request next to the banks
    // Step (s, i, j) reads word 8i + s of the A banks and word 32s + j of
    // the B banks.
    always @(posedge clk) begin
        if (rst) begin
            read_request <= 1'b0;
            read_buffer <= 1'b0;
            a_read_word <= 8'd0;
            b_read_word <= 8'd0;
        end else begin
            read_request <= step_read;
            if (step_read) begin
                read_buffer <= step_buffer;
                a_read_word <= {step_i, step_s};
                b_read_word <= {step_s, step_j};
            end
        end
    end

    // Steer reads and fill writes to each buffer
    // A fill never targets the buffer of the running pass, so a read and a
    // write never meet in one macro. The enables are held low in reset
    // because their registers clear only at the edge after reset rises.
    wire       buffer0_read = ~rst & read_request & ~read_buffer;
    wire       buffer1_read = ~rst & read_request & read_buffer;
    wire       a0_fill = ~rst & a_write & ~a_write_buffer;
    wire       a1_fill = ~rst & a_write & a_write_buffer;
    wire       b0_fill = ~rst & b_write & ~b_write_buffer;
    wire       b1_fill = ~rst & b_write & b_write_buffer;

    wire       a0_enable = buffer0_read | a0_fill;
    wire       a1_enable = buffer1_read | a1_fill;
    wire       b0_enable = buffer0_read | b0_fill;
    wire       b1_enable = buffer1_read | b1_fill;

    wire [7:0] a0_address = buffer0_read ? a_read_word : a_write_beat;
    wire [7:0] a1_address = buffer1_read ? a_read_word : a_write_beat;
    wire [7:0] b0_address = buffer0_read ? b_read_word : b_write_beat;
    wire [7:0] b1_address = buffer1_read ? b_read_word : b_write_beat;

    tc_sram_sp_256x64 u_a0_bank0 (
        .clk(clk),
        .enable(a0_enable),
        .write_enable(a0_fill),
        .address(a0_address),
        .write_data(a_write_data[63:0]),
        .read_data(a0_bank0_data)
    );

    tc_sram_sp_256x64 u_a0_bank1 (
        .clk(clk),
        .enable(a0_enable),
        .write_enable(a0_fill),
        .address(a0_address),
        .write_data(a_write_data[127:64]),
        .read_data(a0_bank1_data)
    );

    tc_sram_sp_256x64 u_a0_bank2 (
        .clk(clk),
        .enable(a0_enable),
        .write_enable(a0_fill),
        .address(a0_address),
        .write_data(a_write_data[191:128]),
        .read_data(a0_bank2_data)
    );

    tc_sram_sp_256x64 u_a0_bank3 (
        .clk(clk),
        .enable(a0_enable),
        .write_enable(a0_fill),
        .address(a0_address),
        .write_data(a_write_data[255:192]),
        .read_data(a0_bank3_data)
    );

    tc_sram_sp_256x64 u_a1_bank0 (
        .clk(clk),
        .enable(a1_enable),
        .write_enable(a1_fill),
        .address(a1_address),
        .write_data(a_write_data[63:0]),
        .read_data(a1_bank0_data)
    );

    tc_sram_sp_256x64 u_a1_bank1 (
        .clk(clk),
        .enable(a1_enable),
        .write_enable(a1_fill),
        .address(a1_address),
        .write_data(a_write_data[127:64]),
        .read_data(a1_bank1_data)
    );

    tc_sram_sp_256x64 u_a1_bank2 (
        .clk(clk),
        .enable(a1_enable),
        .write_enable(a1_fill),
        .address(a1_address),
        .write_data(a_write_data[191:128]),
        .read_data(a1_bank2_data)
    );

    tc_sram_sp_256x64 u_a1_bank3 (
        .clk(clk),
        .enable(a1_enable),
        .write_enable(a1_fill),
        .address(a1_address),
        .write_data(a_write_data[255:192]),
        .read_data(a1_bank3_data)
    );

    tc_sram_sp_256x64 u_b0_bank0 (
        .clk(clk),
        .enable(b0_enable),
        .write_enable(b0_fill),
        .address(b0_address),
        .write_data(b_write_data[63:0]),
        .read_data(b0_bank0_data)
    );

    tc_sram_sp_256x64 u_b0_bank1 (
        .clk(clk),
        .enable(b0_enable),
        .write_enable(b0_fill),
        .address(b0_address),
        .write_data(b_write_data[127:64]),
        .read_data(b0_bank1_data)
    );

    tc_sram_sp_256x64 u_b0_bank2 (
        .clk(clk),
        .enable(b0_enable),
        .write_enable(b0_fill),
        .address(b0_address),
        .write_data(b_write_data[191:128]),
        .read_data(b0_bank2_data)
    );

    tc_sram_sp_256x64 u_b0_bank3 (
        .clk(clk),
        .enable(b0_enable),
        .write_enable(b0_fill),
        .address(b0_address),
        .write_data(b_write_data[255:192]),
        .read_data(b0_bank3_data)
    );

    tc_sram_sp_256x64 u_b1_bank0 (
        .clk(clk),
        .enable(b1_enable),
        .write_enable(b1_fill),
        .address(b1_address),
        .write_data(b_write_data[63:0]),
        .read_data(b1_bank0_data)
    );

    tc_sram_sp_256x64 u_b1_bank1 (
        .clk(clk),
        .enable(b1_enable),
        .write_enable(b1_fill),
        .address(b1_address),
        .write_data(b_write_data[127:64]),
        .read_data(b1_bank1_data)
    );

    tc_sram_sp_256x64 u_b1_bank2 (
        .clk(clk),
        .enable(b1_enable),
        .write_enable(b1_fill),
        .address(b1_address),
        .write_data(b_write_data[191:128]),
        .read_data(b1_bank2_data)
    );

    tc_sram_sp_256x64 u_b1_bank3 (
        .clk(clk),
        .enable(b1_enable),
        .write_enable(b1_fill),
        .address(b1_address),
        .write_data(b_write_data[255:192]),
        .read_data(b1_bank3_data)
    );

    // Capture the operands one edge after the read
    always @(posedge clk) begin
        if (rst) begin
            read_done <= 1'b0;
            read_select <= 1'b0;
        end else begin
            read_done <= read_request;
            if (read_request) begin
                read_select <= read_buffer;
            end
        end
    end

    tc_clock_gate u_a_operand_gate (
        .clk(clk),
        .enable(read_done),
        .force_open(rst),
        .test_enable(scan_en),
        .gated_clk(a_operand_clk)
    );

    always @(posedge a_operand_clk) begin
        a0_q <= read_select ? a1_bank0_data : a0_bank0_data;
        a1_q <= read_select ? a1_bank1_data : a0_bank1_data;
        a2_q <= read_select ? a1_bank2_data : a0_bank2_data;
        a3_q <= read_select ? a1_bank3_data : a0_bank3_data;
    end

    tc_clock_gate u_b_operand_gate (
        .clk(clk),
        .enable(read_done),
        .force_open(rst),
        .test_enable(scan_en),
        .gated_clk(b_operand_clk)
    );

    always @(posedge b_operand_clk) begin
        b0_q <= read_select ? b1_bank0_data : b0_bank0_data;
        b1_q <= read_select ? b1_bank1_data : b0_bank1_data;
        b2_q <= read_select ? b1_bank2_data : b0_bank2_data;
        b3_q <= read_select ? b1_bank3_data : b0_bank3_data;
    end

    assign a0 = a0_q;
    assign a1 = a1_q;
    assign a2 = a2_q;
    assign a3 = a3_q;
    assign b0 = b0_q;
    assign b1 = b1_q;
    assign b2 = b2_q;
    assign b3 = b3_q;

endmodule
