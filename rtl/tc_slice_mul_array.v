// Slice multiplier array

module tc_slice_mul_array #(
  parameter MULTS = 16
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,
  input  wire               mul_valid,
  input  wire [1:0]         mul_index,
  input  wire [53*MULTS/16-1:0] mul_a,
  input  wire [53*MULTS/16-1:0] mul_b,
  output reg                slice_valid,
  output reg  [1:0]         slice_index,
  output wire [MULTS*28-1:0] slice_product
);

  // Stop at a multiplier count other than 16 or 32
  // Each product path pairs the slices of both significands as a 4 x 4
  // square, so other counts would elaborate into a wrong datapath.
  generate
    if (MULTS != 16 && MULTS != 32) begin : unsupported_mults
      $fatal(1, "MULTS = %0d: the slice multiplier array implements 16 or 32 multipliers only", MULTS);
    end
  endgenerate

  // Track the product through both stages
  reg       partial_valid;
  reg [1:0] partial_index;

  always @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      slice_valid   <= 1'b0;
    end else begin
      partial_valid <= mul_valid;
      slice_valid   <= partial_valid;
    end
  end

  always @(posedge clk) begin
    partial_index <= mul_index;
    slice_index   <= partial_index;
  end

  // Gate each stage by rows of four multipliers
  wire [MULTS/4-1:0] partial_clk;
  wire [MULTS/4-1:0] product_clk;

  genvar row;
  generate
    for (row = 0; row < MULTS / 4; row = row + 1) begin : gate_row
      tc_clock_gate partial_gate (
        .clk         (clk),
        .enable      (mul_valid),
        .force_open  (rst),
        .test_enable (scan_en),
        .gated_clk   (partial_clk[row])
      );

      tc_clock_gate product_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .force_open  (rst),
        .test_enable (scan_en),
        .gated_clk   (product_clk[row])
      );
    end
  endgenerate

  // Multiply slice m of a by slice n of b
  // The top slice of a 53-bit significand has 11 bits, which sets the
  // register widths of the multipliers in the last row and column. At 32
  // multipliers, 16 to 31 form the second product path on the upper operands.
  genvar index;
  generate
    for (index = 0; index < MULTS; index = index + 1) begin : multiplier
      localparam PATH       = index / 16;
      localparam A_SLICE    = index % 16 / 4;
      localparam B_SLICE    = index % 4;
      localparam A_WIDTH    = (A_SLICE == 3) ? 11 : 14;
      localparam B_WIDTH    = (B_SLICE == 3) ? 11 : 14;
      localparam HIGH_WIDTH = B_WIDTH - 7;

      wire [A_WIDTH-1:0]    a_slice = mul_a[53*PATH+14*A_SLICE +: A_WIDTH];
      wire [6:0]            b_low   = mul_b[53*PATH+14*B_SLICE +: 7];
      wire [HIGH_WIDTH-1:0] b_high  = mul_b[53*PATH+14*B_SLICE+7 +: HIGH_WIDTH];

      // Form both halves in the first stage
      reg [A_WIDTH+6:0]            low_part;
      reg [A_WIDTH+HIGH_WIDTH-1:0] high_part;

      always @(posedge partial_clk[index/4]) begin
        low_part  <= a_slice * b_low;
        high_part <= a_slice * b_high;
      end

      // Add the halves in the second stage
      reg [A_WIDTH+B_WIDTH-1:0] product;

      always @(posedge product_clk[index/4])
        product <= {{(B_WIDTH-7){1'b0}}, low_part} + {high_part, 7'd0};

      assign slice_product[28*index +: 28] = {{(28-A_WIDTH-B_WIDTH){1'b0}}, product};
    end
  endgenerate

endmodule
