// Product tree

module tc_product_tree (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         slice_valid,
  input  wire [1:0]   slice_index,
  input  wire [447:0] slice_product,
  output reg          product_valid,
  output reg  [1:0]   product_index,
  output reg  [105:0] product
);

  // Track the product through both stages
  reg       sum_valid;
  reg [1:0] sum_index;

  always @(posedge clk) begin
    if (rst) begin
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      sum_valid     <= slice_valid;
      product_valid <= sum_valid;
    end
  end

  always @(posedge clk) begin
    sum_index     <= slice_index;
    product_index <= sum_index;
  end

  // Name the slice products by their slices of a and b
  // The top slice of a significand has 11 bits, so products with it are
  // 25 or 22 bits wide.
  wire [27:0] p00 = slice_product[28*0 +: 28];
  wire [27:0] p01 = slice_product[28*1 +: 28];
  wire [27:0] p02 = slice_product[28*2 +: 28];
  wire [24:0] p03 = slice_product[28*3 +: 25];
  wire [27:0] p10 = slice_product[28*4 +: 28];
  wire [27:0] p11 = slice_product[28*5 +: 28];
  wire [27:0] p12 = slice_product[28*6 +: 28];
  wire [24:0] p13 = slice_product[28*7 +: 25];
  wire [27:0] p20 = slice_product[28*8 +: 28];
  wire [27:0] p21 = slice_product[28*9 +: 28];
  wire [27:0] p22 = slice_product[28*10 +: 28];
  wire [24:0] p23 = slice_product[28*11 +: 25];
  wire [24:0] p30 = slice_product[28*12 +: 25];
  wire [24:0] p31 = slice_product[28*13 +: 25];
  wire [24:0] p32 = slice_product[28*14 +: 25];
  wire [21:0] p33 = slice_product[28*15 +: 22];

  // Pack products of equal weight parity into rows
  // Products two weights apart do not overlap, so each row is a plain
  // concatenation. The odd rows are kept 14 bits down.
  wire [105:0] even_row_0 = {p33, 3'd0, p13, p02, p00};
  wire [105:0] even_row_1 = {22'd0, p22, p11, 28'd0};
  wire [105:0] even_row_2 = {25'd0, p31, p20, 28'd0};
  wire [81:0]  odd_row_0  = {1'b0, p23, p12, p01};
  wire [81:0]  odd_row_1  = {1'b0, p32, p21, p10};
  wire [81:0]  odd_row_2  = {29'd0, p03, 28'd0};
  wire [81:0]  odd_row_3  = {29'd0, p30, 28'd0};

  // Add the rows of each parity
  wire         sum_clk;
  reg  [105:0] even_sum;
  reg  [81:0]  odd_sum;

  tc_clock_gate sum_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge sum_clk) begin
    even_sum <= even_row_0 + even_row_1 + even_row_2;
    odd_sum  <= odd_row_0 + odd_row_1 + odd_row_2 + odd_row_3;
  end

  // Add both sums into the product
  wire product_clk;

  tc_clock_gate product_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk)
    product <= even_sum + {10'd0, odd_sum, 14'd0};

endmodule
