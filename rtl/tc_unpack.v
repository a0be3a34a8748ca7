// Operand unpack

module tc_unpack #(
  parameter MULTS = 16
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         step_valid,
  input  wire [63:0]  a0,
  input  wire [63:0]  a1,
  input  wire [63:0]  a2,
  input  wire [63:0]  a3,
  input  wire [63:0]  b0,
  input  wire [63:0]  b1,
  input  wire [63:0]  b2,
  input  wire [63:0]  b3,
  input  wire [63:0]  c,
  input  wire [9:0]   step_tag,
  output reg  [3:1]   step_phase,
  output wire         mul_valid,
  output wire [1:0]   mul_index,
  output wire [53*MULTS/16-1:0] mul_a,
  output wire [53*MULTS/16-1:0] mul_b,
  output wire [23:0]  product_base,
  output wire [5:0]   c_base,
  output reg  [53:0]  c_significand,
  output reg  [5:0]   c_offset,
  output reg  [23:0]  product_offset,
  output reg  [3:0]   product_sign,
  output reg          flag_nan,
  output reg          flag_inf,
  output reg          flag_sign,
  output reg          flag_zero_negative,
  output reg  [9:0]   context_tag
);

  wire [255:0] a_word = {a3, a2, a1, a0};
  wire [255:0] b_word = {b3, b2, b1, b0};

  // Product k enters the multipliers in cycle t+k
  // With two paths, products 0 and 1 enter in cycle t and products 2 and 3
  // in cycle t+1, so the operands are held for two cycles only.
  wire [3:0] product_select = (MULTS == 32) ? {step_phase[1], step_phase[1], step_valid, step_valid}
                                            : {step_phase, step_valid};

  wire [3:0]   finite;
  wire [3:0]   nan;
  wire [3:0]   infinite;
  wire [3:0]   zero;
  wire [3:0]   sign;
  wire [23:0]  offset;
  wire [211:0] a_selected;
  wire [211:0] b_selected;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : product
      wire [10:0] a_exponent = a_word[64*k+52 +: 11];
      wire [10:0] b_exponent = b_word[64*k+52 +: 11];
      wire [51:0] a_fraction = a_word[64*k +: 52];
      wire [51:0] b_fraction = b_word[64*k +: 52];

      // Classify both factors
      wire a_exponent_zero = ~|a_exponent;
      wire b_exponent_zero = ~|b_exponent;
      wire a_exponent_max  = &a_exponent;
      wire b_exponent_max  = &b_exponent;
      wire a_fraction_zero = ~|a_fraction;
      wire b_fraction_zero = ~|b_fraction;
      wire a_nan  = a_exponent_max & ~a_fraction_zero;
      wire b_nan  = b_exponent_max & ~b_fraction_zero;
      wire a_inf  = a_exponent_max & a_fraction_zero;
      wire b_inf  = b_exponent_max & b_fraction_zero;
      wire a_zero = a_exponent_zero & a_fraction_zero;
      wire b_zero = b_exponent_zero & b_fraction_zero;

      assign finite[k]   = ~a_exponent_max & ~b_exponent_max;
      assign nan[k]      = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
      assign infinite[k] = (a_inf | b_inf) & ~nan[k];
      assign zero[k]     = a_zero | b_zero;
      assign sign[k]     = a_word[64*k+63] ^ b_word[64*k+63];

      // Place the product on the absolute axis
      wire [11:0] a_scale = {1'b0, a_exponent[10:1], a_exponent[0] | a_exponent_zero};
      wire [11:0] b_scale = {1'b0, b_exponent[10:1], b_exponent[0] | b_exponent_zero};
      wire [11:0] position = a_scale + b_scale - 12'd2;

      assign product_base[6*k +: 6] = position[11:6];
      assign offset[6*k +: 6]       = position[5:0];

      // Gate the significands of the selected product
      assign a_selected[53*k +: 53] = {~a_exponent_zero, a_fraction} & {53{product_select[k] & finite[k]}};
      assign b_selected[53*k +: 53] = {~b_exponent_zero, b_fraction} & {53{product_select[k]}};
    end
  endgenerate

  // Select the operands of each path
  // Path X takes the even products and path Y, in the upper bits, the odd
  // ones. The index follows path X.
  generate
    if (MULTS == 32) begin : two_paths
      assign mul_a = {a_selected[105:53] | a_selected[211:159], a_selected[52:0] | a_selected[158:106]};
      assign mul_b = {b_selected[105:53] | b_selected[211:159], b_selected[52:0] | b_selected[158:106]};
      assign mul_index = {step_phase[1], 1'b0};
    end else begin : one_path
      assign mul_a = a_selected[52:0] | a_selected[105:53] | a_selected[158:106] | a_selected[211:159];
      assign mul_b = b_selected[52:0] | b_selected[105:53] | b_selected[158:106] | b_selected[211:159];
      assign mul_index = {step_phase[2] | step_phase[3], step_phase[1] | step_phase[3]};
    end
  endgenerate

  assign mul_valid = |product_select;

  // Classify c
  wire [10:0] c_exponent      = c[62:52];
  wire [51:0] c_fraction      = c[51:0];
  wire        c_sign          = c[63];
  wire        c_exponent_zero = ~|c_exponent;
  wire        c_exponent_max  = &c_exponent;
  wire        c_fraction_zero = ~|c_fraction;
  wire        c_nan           = c_exponent_max & ~c_fraction_zero;
  wire        c_inf           = c_exponent_max & c_fraction_zero;
  wire        c_zero          = c_exponent_zero & c_fraction_zero;

  // Place c on the absolute axis
  wire [11:0] c_position = {1'b0, c_exponent[10:1], c_exponent[0] | c_exponent_zero} + 12'd1073;

  assign c_base = c_position[11:6];

  // Negate the c significand by its sign
  wire [52:0] c_magnitude = {~c_exponent_zero, c_fraction} & {53{~c_exponent_max}};
  wire [53:0] c_signed    = ({1'b0, c_magnitude} ^ {54{c_sign}}) + {53'd0, c_sign};

  // Resolve the special cases
  wire positive_inf = |(infinite & ~sign) | (c_inf & ~c_sign);
  wire negative_inf = |(infinite & sign) | (c_inf & c_sign);
  wire any_nan      = |nan | c_nan | (positive_inf & negative_inf);

  // Advance the phase of the step
  always @(posedge clk) begin
    if (rst)
      step_phase <= 3'b000;
    else
      step_phase <= {step_phase[2:1], step_valid};
  end

  // Capture c for the aligner
  // With two paths c is taken at the end of t+1 and aligned at the end of
  // t+3, which carries it to the first slot add without a second copy.
  wire c_clk;

  tc_clock_gate c_gate (
    .clk         (clk),
    .enable      ((MULTS == 32) ? step_phase[1] : step_valid),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always @(posedge c_clk) begin
    c_significand <= c_signed;
    c_offset      <= c_position[5:0];
  end

  // Capture the step context while the operands are held
  // With one path that is the end of t+3, so the context lives in t+4..t+7
  // while the limb shifter and the slot adds of this step need it. With two
  // paths the operands change after t+1, so the context is taken at the end
  // of t+1 and carried one step further by the step context pipeline.
  wire context_clk;

  tc_clock_gate context_gate (
    .clk         (clk),
    .enable      ((MULTS == 32) ? step_phase[1] : step_phase[3]),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always @(posedge context_clk) begin
    product_offset     <= offset;
    product_sign       <= sign;
    flag_nan           <= any_nan;
    flag_inf           <= ~any_nan & (positive_inf | negative_inf);
    flag_sign          <= negative_inf;
    flag_zero_negative <= &(zero & sign) & c_zero & c_sign;
    context_tag        <= step_tag;
  end

endmodule
