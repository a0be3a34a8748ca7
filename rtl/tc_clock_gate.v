// Clock gate

module tc_clock_gate (
    input  clk,
    input  enable,
    input  force_open,
    input  test_enable,
    output gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK(gated_clk),
        .ENA(enable | force_open),
        .SE(test_enable),
        .CLK(clk)
    );

endmodule
