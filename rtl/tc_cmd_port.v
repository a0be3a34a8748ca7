// Command port

module tc_cmd_port (
    input         clk,
    input         rst,
    input         cmd_valid,
    input  [31:0] cmd_data,
    output        cmd_ready,
    input         pop,
    output        head_valid,
    output        head_pass,
    output        head_nop,
    output        head_acc,
    output        head_hold,
    output        queued
);

    localparam [3:0] OPCODE_NOP = 4'd0;
    localparam [3:0] OPCODE_PASS = 4'd1;

    reg        ready;
    reg        in_valid;
    reg  [3:0] in_opcode;
    reg        in_acc;
    reg        in_hold;
    reg  [1:0] pending;
    reg  [1:0] count;
    reg  [3:0] entry0;
    reg  [3:0] entry1;

    assign cmd_ready = ready & ~rst;

    // Track the commands taken and not yet popped
    // The pin register holds a command for one cycle before it enters the
    // queue, so it counts against the two entries as well.
    wire       take = cmd_valid & cmd_ready;
    wire [1:0] pending_next = pending + {1'b0, take} - {1'b0, pop};

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            pending <= 2'd0;
        end else begin
            ready <= (pending_next != 2'd2);
            pending <= pending_next;
        end
    end

    // Register the command at the pins
    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_opcode <= OPCODE_NOP;
            in_acc <= 1'b0;
            in_hold <= 1'b0;
        end else begin
            in_valid <= take;
            if (take) begin
                in_opcode <= cmd_data[31:28];
                in_acc <= cmd_data[0];
                in_hold <= cmd_data[1];
            end
        end
    end

    // Decode into {pass, nop, acc, hold}
    wire [3:0] in_entry = {in_opcode == OPCODE_PASS, in_opcode == OPCODE_NOP, in_acc, in_hold};

    // Shift the queue
    always @(posedge clk) begin
        if (rst) begin
            count <= 2'd0;
            entry0 <= 4'd0;
            entry1 <= 4'd0;
        end else begin
            case ({in_valid, pop})
                2'b10: begin
                    count <= count + 2'd1;
                    if (count == 2'd0) begin
                        entry0 <= in_entry;
                    end else begin
                        entry1 <= in_entry;
                    end
                end
                2'b01: begin
                    count <= count - 2'd1;
                    entry0 <= entry1;
                end
                2'b11: begin
                    if (count == 2'd1) begin
                        entry0 <= in_entry;
                    end else begin
                        entry0 <= entry1;
                        entry1 <= in_entry;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    assign head_valid = (count != 2'd0);
    assign head_pass = entry0[3];
    assign head_nop = entry0[2];
    assign head_acc = entry0[1];
    assign head_hold = entry0[0];
    assign queued = (pending != 2'd0);

endmodule
