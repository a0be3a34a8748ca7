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

    // Let the pin assert reset at once in test mode
    // An OR in place of a bypass mux keeps the raw pin out of every term but
    // the one that test_mode enables, so that case analysis cuts it in the
    // functional mode. A mux was built with a consensus term that carried the
    // pin past the synchronizer. Release still takes the two stages.
    assign rst = second_stage | (test_mode & ~rst_n);

endmodule
