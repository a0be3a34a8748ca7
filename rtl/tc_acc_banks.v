// Accumulator banks

module tc_acc_banks (
    input          clk,
    input          rst,
    input          scan_en,
    input          step_read,
    input  [4:0]   step_i,
    input  [4:0]   step_j,
    input          drain_read,
    input  [7:0]   drain_beat,
    output [255:0] drain_data,
    input          c_write,
    input  [7:0]   c_write_beat,
    input  [255:0] c_write_data,
    input          result_valid,
    input  [63:0]  result,
    input  [9:0]   result_tag,
    output         step_valid,
    output [9:0]   step_tag,
    output [63:0]  c
);

    reg         read_request;
    reg  [2:0]  read_bank;
    reg  [6:0]  read_word;
    reg         stage_valid;
    reg  [9:0]  stage_tag;
    reg         step_valid_q;
    reg  [9:0]  step_tag_q;
    reg  [63:0] c_q;
    reg         drain_upper;
    reg  [63:0] step_data;
    wire        c_clk;
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;
    wire [63:0] bank2_data;
    wire [63:0] bank3_data;
    wire [63:0] bank4_data;
    wire [63:0] bank5_data;
    wire [63:0] bank6_data;
    wire [63:0] bank7_data;

    // Register the step request next to the banks
    // d[i][j] sits in bank j mod 8 at word 4i + j div 8.
    always @(posedge clk) begin
        if (rst) begin
            read_request <= 1'b0;
            read_bank <= 3'd0;
            read_word <= 7'd0;
        end else begin
            read_request <= step_read;
            if (step_read) begin
                read_bank <= step_j[2:0];
                read_word <= {step_i, step_j[4:3]};
            end
        end
    end

    // Share the read port between steps and the drain
    // Result beat 8i + m reads banks 4m to 4m + 3 (mod 8) at word
    // 4i + m div 2. A drain never overlaps a pass. Both ports are held idle
    // in reset because their enables clear only at the edge after reset
    // rises.
    wire        step_access = ~rst & read_request;
    wire        drain_access = ~rst & drain_read;
    wire        drain_half = drain_beat[0];
    wire [6:0]  read_address = read_request ? read_word : drain_beat[7:1];
    wire        bank0_read = (step_access & (read_bank == 3'd0)) | (drain_access & ~drain_half);
    wire        bank1_read = (step_access & (read_bank == 3'd1)) | (drain_access & ~drain_half);
    wire        bank2_read = (step_access & (read_bank == 3'd2)) | (drain_access & ~drain_half);
    wire        bank3_read = (step_access & (read_bank == 3'd3)) | (drain_access & ~drain_half);
    wire        bank4_read = (step_access & (read_bank == 3'd4)) | (drain_access & drain_half);
    wire        bank5_read = (step_access & (read_bank == 3'd5)) | (drain_access & drain_half);
    wire        bank6_read = (step_access & (read_bank == 3'd6)) | (drain_access & drain_half);
    wire        bank7_read = (step_access & (read_bank == 3'd7)) | (drain_access & drain_half);

    // Share the write port between results and C beats
    // Results arrive only while a pass runs and C only while it does not,
    // so the result valid alone selects the source.
    wire        result_access = ~rst & result_valid;
    wire        c_access = ~rst & c_write;
    wire [2:0]  result_bank = result_tag[9:7];
    wire [6:0]  write_address = result_valid ? result_tag[6:0] : c_write_beat[7:1];
    wire        c_half = c_write_beat[0];
    wire        bank0_write = (result_access & (result_bank == 3'd0)) | (c_access & ~c_half);
    wire        bank1_write = (result_access & (result_bank == 3'd1)) | (c_access & ~c_half);
    wire        bank2_write = (result_access & (result_bank == 3'd2)) | (c_access & ~c_half);
    wire        bank3_write = (result_access & (result_bank == 3'd3)) | (c_access & ~c_half);
    wire        bank4_write = (result_access & (result_bank == 3'd4)) | (c_access & c_half);
    wire        bank5_write = (result_access & (result_bank == 3'd5)) | (c_access & c_half);
    wire        bank6_write = (result_access & (result_bank == 3'd6)) | (c_access & c_half);
    wire        bank7_write = (result_access & (result_bank == 3'd7)) | (c_access & c_half);

    wire [63:0] element0_data = result_valid ? result : c_write_data[63:0];
    wire [63:0] element1_data = result_valid ? result : c_write_data[127:64];
    wire [63:0] element2_data = result_valid ? result : c_write_data[191:128];
    wire [63:0] element3_data = result_valid ? result : c_write_data[255:192];

    tc_sram_1r1w_128x64 u_acc_bank0 (
        .clk(clk),
        .read_enable(bank0_read),
        .read_address(read_address),
        .read_data(bank0_data),
        .write_enable(bank0_write),
        .write_address(write_address),
        .write_data(element0_data)
    );

    tc_sram_1r1w_128x64 u_acc_bank1 (
        .clk(clk),
        .read_enable(bank1_read),
        .read_address(read_address),
        .read_data(bank1_data),
        .write_enable(bank1_write),
        .write_address(write_address),
        .write_data(element1_data)
    );

    tc_sram_1r1w_128x64 u_acc_bank2 (
        .clk(clk),
        .read_enable(bank2_read),
        .read_address(read_address),
        .read_data(bank2_data),
        .write_enable(bank2_write),
        .write_address(write_address),
        .write_data(element2_data)
    );

    tc_sram_1r1w_128x64 u_acc_bank3 (
        .clk(clk),
        .read_enable(bank3_read),
        .read_address(read_address),
        .read_data(bank3_data),
        .write_enable(bank3_write),
        .write_address(write_address),
        .write_data(element3_data)
    );

    tc_sram_1r1w_128x64 u_acc_bank4 (
        .clk(clk),
        .read_enable(bank4_read),
        .read_address(read_address),
        .read_data(bank4_data),
        .write_enable(bank4_write),
        .write_address(write_address),
        .write_data(element0_data)
    );

    tc_sram_1r1w_128x64 u_acc_bank5 (
        .clk(clk),
        .read_enable(bank5_read),
        .read_address(read_address),
        .read_data(bank5_data),
        .write_enable(bank5_write),
        .write_address(write_address),
        .write_data(element1_data)
    );

    tc_sram_1r1w_128x64 u_acc_bank6 (
        .clk(clk),
        .read_enable(bank6_read),
        .read_address(read_address),
        .read_data(bank6_data),
        .write_enable(bank6_write),
        .write_address(write_address),
        .write_data(element2_data)
    );

    tc_sram_1r1w_128x64 u_acc_bank7 (
        .clk(clk),
        .read_enable(bank7_read),
        .read_address(read_address),
        .read_data(bank7_data),
        .write_enable(bank7_write),
        .write_address(write_address),
        .write_data(element3_data)
    );

    // Hand the step to the datapath one edge after the read
    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            stage_tag <= 10'd0;
            step_valid_q <= 1'b0;
        end else begin
            stage_valid <= read_request;
            if (read_request) begin
                stage_tag <= {read_bank, read_word};
            end
            step_valid_q <= stage_valid;
        end
    end

    always @(*) begin
        case (stage_tag[9:7])
            3'd0: step_data = bank0_data;
            3'd1: step_data = bank1_data;
            3'd2: step_data = bank2_data;
            3'd3: step_data = bank3_data;
            3'd4: step_data = bank4_data;
            3'd5: step_data = bank5_data;
            3'd6: step_data = bank6_data;
            default: step_data = bank7_data;
        endcase
    end

    tc_clock_gate u_c_gate (
        .clk(clk),
        .enable(stage_valid),
        .force_open(rst),
        .test_enable(scan_en),
        .gated_clk(c_clk)
    );

    always @(posedge c_clk) begin
        c_q <= step_data;
        step_tag_q <= stage_tag;
    end

    assign step_valid = step_valid_q;
    assign step_tag = step_tag_q;
    assign c = c_q;

    // Select the half of the banks that the drain read
    always @(posedge clk) begin
        if (rst) begin
            drain_upper <= 1'b0;
        end else if (drain_read) begin
            drain_upper <= drain_half;
        end
    end

    assign drain_data = drain_upper ? {bank7_data, bank6_data, bank5_data, bank4_data}
                                    : {bank3_data, bank2_data, bank1_data, bank0_data};

endmodule
