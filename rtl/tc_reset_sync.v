// Reset synchronizer

module tc_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= ~rst_n;
        second_stage <= first_stage;
    end

    // Bypass in test mode so that the tester drives reset directly
    assign rst = test_mode ? ~rst_n : second_stage;

endmodule
