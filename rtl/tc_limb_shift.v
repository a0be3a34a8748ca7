// Limb shifter

module tc_limb_shift (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         product_valid,
  input  wire [1:0]   product_index,
  input  wire [105:0] product,
  input  wire [23:0]  product_offset,
  input  wire [3:0]   product_sign,
  input  wire [15:0]  product_slot,
  output reg          chunk_valid,
  output reg  [1:0]   chunk_index,
  output reg          chunk_sign,
  output reg  [11:0]  chunk_slot,
  output reg  [63:0]  chunk_low,
  output reg  [63:0]  chunk_mid,
  output reg  [40:0]  chunk_high
);

  // Pick the context of this product
  wire [5:0] offset = product_offset[6*product_index +: 6];
  wire       sign   = product_sign[product_index];
  wire [3:0] slot   = product_slot[4*product_index +: 4];

  // Shift the product by its offset within three limbs
  reg [168:0] shifted;
  integer     level;

  always @* begin
    shifted = {63'd0, product};
    for (level = 0; level < 6; level = level + 1)
      if (offset[level])
        shifted = shifted << (1 << level);
  end

  // Track the product
  always @(posedge clk) begin
    if (rst)
      chunk_valid <= 1'b0;
    else
      chunk_valid <= product_valid;
  end

  // Register the chunks with the sign and the slot of the top chunk
  // Chunks of a negative product are inverted here, which keeps the sign
  // off the long fan-out in front of the slot adders.
  wire chunk_clk;

  tc_clock_gate chunk_gate (
    .clk         (clk),
    .enable      (product_valid),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always @(posedge chunk_clk) begin
    chunk_index <= product_index;
    chunk_sign  <= sign;
    chunk_slot  <= 12'd1 << slot;
    chunk_low   <= shifted[63:0] ^ {64{sign}};
    chunk_mid   <= shifted[127:64] ^ {64{sign}};
    chunk_high  <= shifted[168:128] ^ {41{sign}};
  end

endmodule
