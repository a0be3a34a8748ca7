// Pass sequencer

module tc_sequencer #(
    parameter MULTS = 16
) (
    input        clk,
    input        rst,
    input        mode_run,
    input        head_valid,
    input        head_pass,
    input        head_nop,
    input        head_acc,
    input        head_hold,
    input        queued,
    output       pop,
    input        a_loaded,
    input        a_loaded_buffer,
    input        b_loaded,
    input        b_loaded_buffer,
    input        c_loaded,
    output [1:0] a_free,
    output [1:0] b_free,
    output [8:0] c_limit,
    input  [8:0] drain_count,
    output       drain_start,
    output       step_read,
    output       step_buffer,
    output [2:0] step_s,
    output [4:0] step_i,
    output [4:0] step_j,
    output [7:0] status
);

    localparam [2:0] ACC_EMPTY = 3'd0;
    localparam [2:0] ACC_LOADED = 3'd1;
    localparam [2:0] ACC_RUNNING = 3'd2;
    localparam [2:0] ACC_HELD = 3'd3;
    localparam [2:0] ACC_DRAINING = 3'd4;

    localparam [12:0] LAST_STEP = 13'd8191;

    // Count edges from the issue of the last step
    // Its operands are read two edges after the issue, behind the request
    // registers next to the banks, and its result is written 15 edges later,
    // or 13 with two product paths.
    localparam [4:0] TAIL_READ = 5'd2;
    localparam [4:0] TAIL_WRITE = (MULTS == 32) ? 5'd15 : 5'd17;

    // Issue a step every 64 / MULTS cycles
    localparam PHASE_BITS = (MULTS == 32) ? 1 : 2;
    localparam [PHASE_BITS-1:0] PHASE_LAST = {PHASE_BITS{1'b1}};

    reg  [2:0]  acc_state;
    reg         pass_hold;
    reg         pass_buffer;
    reg         next_buffer;
    reg  [1:0]  a_full;
    reg  [1:0]  b_full;
    reg  [1:0]  in_use;
    reg  [8:0]  c_limit_q;
    reg         issuing;
    reg  [PHASE_BITS-1:0] phase;
    reg  [12:0] step_index;
    reg         step_read_q;
    reg  [4:0]  tail;
    reg         error;
    reg  [3:0]  passes_done;
    reg  [7:0]  status_q;

    // Decide on the command at the head
    // An ACC pass needs a D that is held now or will be once the running
    // pass with HOLD ends. A non-ACC pass that finds a held D drains it
    // first and stays at the head until its C is loaded.
    wire head_unknown = head_valid & ~head_pass & ~head_nop;
    wire head_run = head_valid & head_pass;
    wire acc_will_hold = (acc_state == ACC_HELD) | ((acc_state == ACC_RUNNING) & pass_hold);
    wire drop_acc = head_run & head_acc & ~acc_will_hold;
    wire operands_ready = a_full[next_buffer] & b_full[next_buffer];
    wire accumulator_ready = head_acc ? (acc_state == ACC_HELD) : (acc_state == ACC_LOADED);
    wire start = head_run & mode_run & operands_ready & accumulator_ready;
    wire drain_held = head_run & ~head_acc & (acc_state == ACC_HELD);

    wire pass_read_done = (tail == TAIL_READ);
    wire pass_end = (tail == TAIL_WRITE);

    assign pop = (head_valid & head_nop) | head_unknown | drop_acc | start;
    assign drain_start = drain_held | (pass_end & ~pass_hold);

    // Step the accumulator through its states
    always @(posedge clk) begin
        if (rst) begin
            acc_state <= ACC_EMPTY;
        end else begin
            case (acc_state)
                ACC_EMPTY: begin
                    if (c_loaded) begin
                        acc_state <= ACC_LOADED;
                    end
                end
                ACC_LOADED: begin
                    if (start) begin
                        acc_state <= ACC_RUNNING;
                    end
                end
                ACC_RUNNING: begin
                    if (pass_end) begin
                        acc_state <= pass_hold ? ACC_HELD : ACC_DRAINING;
                    end
                end
                ACC_HELD: begin
                    if (start) begin
                        acc_state <= ACC_RUNNING;
                    end else if (drain_held) begin
                        acc_state <= ACC_DRAINING;
                    end
                end
                ACC_DRAINING: begin
                    if (drain_count == 9'd256) begin
                        acc_state <= ACC_EMPTY;
                    end
                end
                default: begin
                    acc_state <= ACC_EMPTY;
                end
            endcase
        end
    end

    // Let C in behind the drain
    // A C beat may be taken once the drain read of the same beat has reached
    // the banks, so the limit follows the count of drain reads issued.
    always @(posedge clk) begin
        if (rst) begin
            c_limit_q <= 9'd256;
        end else begin
            case (acc_state)
                ACC_EMPTY: c_limit_q <= 9'd256;
                ACC_DRAINING: c_limit_q <= drain_count;
                default: c_limit_q <= 9'd0;
            endcase
        end
    end

    // Track operand buffer ownership
    always @(posedge clk) begin
        if (rst) begin
            a_full <= 2'b00;
            b_full <= 2'b00;
            in_use <= 2'b00;
            next_buffer <= 1'b0;
            pass_buffer <= 1'b0;
            pass_hold <= 1'b0;
        end else begin
            if (a_loaded) begin
                a_full[a_loaded_buffer] <= 1'b1;
            end
            if (b_loaded) begin
                b_full[b_loaded_buffer] <= 1'b1;
            end
            if (start) begin
                a_full[next_buffer] <= 1'b0;
                b_full[next_buffer] <= 1'b0;
                in_use[next_buffer] <= 1'b1;
                pass_buffer <= next_buffer;
                next_buffer <= ~next_buffer;
                pass_hold <= head_hold;
            end
            if (pass_read_done) begin
                in_use[pass_buffer] <= 1'b0;
            end
        end
    end

    assign a_free = ~(a_full | in_use);
    assign b_free = ~(b_full | in_use);

    // Issue the steps
    always @(posedge clk) begin
        if (rst) begin
            issuing <= 1'b0;
            phase <= {PHASE_BITS{1'b0}};
            step_index <= 13'd0;
            step_read_q <= 1'b0;
        end else if (start) begin
            issuing <= 1'b1;
            phase <= {PHASE_BITS{1'b0}};
            step_index <= 13'd0;
            step_read_q <= 1'b1;
        end else if (issuing) begin
            phase <= phase + 1'b1;
            step_read_q <= (phase == PHASE_LAST);
            if (phase == PHASE_LAST) begin
                step_index <= step_index + 13'd1;
                if (step_index == LAST_STEP - 13'd1) begin
                    issuing <= 1'b0;
                end
            end
        end else begin
            step_read_q <= 1'b0;
        end
    end

    // Count down to the last read and the last write
    wire last_issue = issuing & (phase == PHASE_LAST) & (step_index == LAST_STEP - 13'd1);

    always @(posedge clk) begin
        if (rst) begin
            tail <= 5'd0;
        end else if (last_issue) begin
            tail <= 5'd1;
        end else if (pass_end) begin
            tail <= 5'd0;
        end else if (tail != 5'd0) begin
            tail <= tail + 5'd1;
        end
    end

    assign step_read = step_read_q;
    assign step_buffer = pass_buffer;
    assign step_s = step_index[12:10];
    assign step_i = step_index[9:5];
    assign step_j = step_index[4:0];

    // Build the status word
    always @(posedge clk) begin
        if (rst) begin
            error <= 1'b0;
            passes_done <= 4'd0;
            status_q <= 8'h00;
        end else begin
            if (head_unknown | drop_acc) begin
                error <= 1'b1;
            end
            if (pass_end) begin
                passes_done <= passes_done + 4'd1;
            end
            status_q <= {passes_done, error, queued, acc_state == ACC_HELD, acc_state == ACC_RUNNING};
        end
    end

    assign c_limit = c_limit_q;
    assign status = status_q;

endmodule
