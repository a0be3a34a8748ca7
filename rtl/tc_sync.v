// Two-flop synchronizer

module tc_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  clk,
    input  rst,
    input  d,
    output q
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        if (rst) begin
            first_stage <= RESET_VALUE;
            second_stage <= RESET_VALUE;
        end else begin
            first_stage <= d;
            second_stage <= first_stage;
        end
    end

    assign q = second_stage;

endmodule
