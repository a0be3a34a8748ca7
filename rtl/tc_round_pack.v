// Round and pack

module tc_round_pack (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        pack_valid,
  input  wire [9:0]  pack_tag,
  input  wire [54:0] pack_window,
  input  wire [11:0] pack_exponent,
  input  wire        pack_sign,
  input  wire        pack_sticky,
  input  wire        pack_increment,
  input  wire        pack_decrement,
  input  wire        pack_zero,
  input  wire        pack_infinity,
  input  wire        pack_nan,
  output reg         result_valid,
  output reg  [63:0] result,
  output reg  [9:0]  result_tag
);

  wire result_clk;

  tc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pack_valid),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Decide the rounding
  //
  // The step of one at the window's bottom bit never reaches the significand
  // together with a round-up, so both fold into one increment. A step down
  // from a bottom of 000 borrows one and rounds it straight back.
  wire [2:0] below = pack_window[2:0];
  wire       odd = pack_window[3];
  wire       round_up = pack_increment ? below[2] | below[1] & below[0] & (pack_sticky | odd)
                      : pack_decrement ? below[2] & (below[1] | below[0])
                      : below[2] & (below[1] | below[0] | pack_sticky | odd);

  // Add the increment, whose carry may reach the exponent
  wire [63:0] magnitude = {pack_exponent, pack_window[54:3]} + {63'd0, round_up};
  wire        overflow = magnitude[63:52] >= 12'h7ff;

  // Select specials and overflow
  reg [63:0] result_next;

  always @* begin
    if (pack_nan)
      result_next = 64'h7ff8000000000000;
    else if (pack_infinity | ~pack_zero & overflow)
      result_next = {pack_sign, 11'h7ff, 52'd0};
    else if (pack_zero)
      result_next = {pack_sign, 63'd0};
    else
      result_next = {pack_sign, magnitude[62:0]};
  end

  always @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= pack_valid;
  end

  always @(posedge result_clk) begin
    result <= result_next;
    result_tag <= pack_tag;
  end

endmodule
