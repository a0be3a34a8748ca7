// c aligner

module tc_c_align (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         load,
  input  wire [53:0]  c_significand,
  input  wire [5:0]   c_offset,
  output reg  [52:0]  c_high,
  output reg  [63:0]  c_low
);

  // Shift the signed significand by its offset
  // The low chunk is taken as unsigned and the high chunk keeps the sign,
  // so the two slots add up to the signed value without a second negation.
  reg [116:0] shifted;
  integer     level;

  always @* begin
    shifted = {{63{c_significand[53]}}, c_significand};
    for (level = 0; level < 6; level = level + 1)
      if (c_offset[level])
        shifted = shifted << (1 << level);
  end

  // Register both chunks
  wire align_clk;

  tc_clock_gate align_gate (
    .clk         (clk),
    .enable      (load),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always @(posedge align_clk) begin
    c_high <= shifted[116:64];
    c_low  <= shifted[63:0];
  end

endmodule
