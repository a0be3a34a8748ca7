// Step context pipeline

module tc_step_context (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        load,
  input  wire [23:0] product_offset,
  input  wire [3:0]  product_sign,
  input  wire        flag_nan,
  input  wire        flag_inf,
  input  wire        flag_sign,
  input  wire        flag_zero_negative,
  input  wire [9:0]  context_tag,
  output reg  [23:0] carried_offset,
  output reg  [3:0]  carried_sign,
  output reg         carried_nan,
  output reg         carried_inf,
  output reg         carried_inf_sign,
  output reg         carried_zero_negative,
  output reg  [9:0]  carried_tag
);

  // Carry the context into t+4..t+5
  wire carry_clk;

  tc_clock_gate carry_gate (
    .clk         (clk),
    .enable      (load),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always @(posedge carry_clk) begin
    carried_offset        <= product_offset;
    carried_sign          <= product_sign;
    carried_nan           <= flag_nan;
    carried_inf           <= flag_inf;
    carried_inf_sign      <= flag_sign;
    carried_zero_negative <= flag_zero_negative;
    carried_tag           <= context_tag;
  end

endmodule
