// Exact accumulator

module tc_exact_acc #(
  parameter MULTS = 16
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         chunk_valid,
  input  wire [1:0]   chunk_index,
  input  wire [MULTS/16-1:0]    chunk_sign,
  input  wire [12*MULTS/16-1:0] chunk_slot,
  input  wire [64*MULTS/16-1:0] chunk_low,
  input  wire [64*MULTS/16-1:0] chunk_mid,
  input  wire [41*MULTS/16-1:0] chunk_high,
  input  wire [52:0]  c_high,
  input  wire [63:0]  c_low,
  input  wire [12:0]  c_hit,
  input  wire [97:0]  map_limb,
  input  wire [13:0]  map_used,
  input  wire [12:0]  map_link,
  input  wire         flag_nan,
  input  wire         flag_inf,
  input  wire         flag_sign,
  input  wire         flag_zero_negative,
  input  wire [9:0]   context_tag,
  output reg          acc_valid,
  output reg  [9:0]   acc_tag,
  output wire [951:0] slot_value,
  output reg  [97:0]  slot_limb,
  output reg  [13:0]  slot_used,
  output reg  [12:0]  slot_link,
  output reg          special_nan,
  output reg          special_inf,
  output reg          special_sign,
  output reg          zero_negative
);

  // Path X brings products 0 and 2 and path Y products 1 and 3, so two
  // paths finish with index 2.
  wire first = chunk_index == 2'd0;
  wire last  = chunk_index == ((MULTS == 32) ? 2'd2 : 2'd3);

  // Align the chunk and c hits to the slots they land in
  wire [13:0] high_hit   = {2'b00, chunk_slot[11:0]};
  wire [13:0] mid_hit    = {1'b0, chunk_slot[11:0], 1'b0};
  wire [13:0] low_hit    = {chunk_slot[11:0], 2'b00};
  wire [13:0] c_high_hit = {1'b0, c_hit};
  wire [13:0] c_low_hit  = {c_hit, 1'b0};

  wire [67:0] c_high_wide = {{15{c_high[52]}}, c_high};
  wire [67:0] c_low_wide  = {4'd0, c_low};
  wire [63:0] high_wide   = {{23{chunk_sign[0]}}, chunk_high[40:0]};

  // Add the chunk into each slot it reaches
  // The limb shifter has already inverted the chunks of a negative product,
  // so only the sign extension and the carry-in of the negation are left.
  // The first product loads c in place of the old slot value. Slots that no
  // chunk reaches keep their clock stopped. With two paths a slot takes at
  // most one chunk from each path, and the three terms add in one cycle.
  genvar slot;
  generate
    for (slot = 0; slot < 14; slot = slot + 1) begin : slot_adder
      wire touched = high_hit[slot] | mid_hit[slot] | low_hit[slot];
      wire negate  = chunk_sign[0] & touched;

      wire [63:0] chunk = ({64{high_hit[slot]}} & high_wide)
                        | ({64{mid_hit[slot]}} & chunk_mid[63:0])
                        | ({64{low_hit[slot]}} & chunk_low[63:0]);

      reg  [67:0] value;
      wire [67:0] base = ({68{first & c_high_hit[slot]}} & c_high_wide)
                       | ({68{first & c_low_hit[slot]}} & c_low_wide)
                       | ({68{~first}} & value);
      wire [67:0] sum;
      wire        enable;

      if (MULTS == 32) begin : three_input
        wire [13:0] high_hit_y  = {2'b00, chunk_slot[23:12]};
        wire [13:0] mid_hit_y   = {1'b0, chunk_slot[23:12], 1'b0};
        wire [13:0] low_hit_y   = {chunk_slot[23:12], 2'b00};
        wire [63:0] high_wide_y = {{23{chunk_sign[1]}}, chunk_high[81:41]};
        wire        touched_y   = high_hit_y[slot] | mid_hit_y[slot] | low_hit_y[slot];
        wire        negate_y    = chunk_sign[1] & touched_y;

        wire [63:0] chunk_y = ({64{high_hit_y[slot]}} & high_wide_y)
                            | ({64{mid_hit_y[slot]}} & chunk_mid[127:64])
                            | ({64{low_hit_y[slot]}} & chunk_low[127:64]);

        assign sum    = base + {{4{negate}}, chunk} + {{4{negate_y}}, chunk_y}
                      + {66'd0, negate & negate_y, negate ^ negate_y};
        assign enable = chunk_valid & (first | touched | touched_y);
      end else begin : two_input
        assign sum    = base + {{4{negate}}, chunk} + {67'd0, negate};
        assign enable = chunk_valid & (first | touched);
      end

      wire value_clk;

      tc_clock_gate value_gate (
        .clk         (clk),
        .enable      (enable),
        .force_open  (rst),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
      );

      always @(posedge value_clk)
        value <= sum;

      assign slot_value[68*slot +: 68] = value;
    end
  endgenerate

  // Load the slot map and flags with the first product
  wire context_clk;

  tc_clock_gate context_gate (
    .clk         (clk),
    .enable      (chunk_valid & first),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always @(posedge context_clk) begin
    slot_limb     <= map_limb;
    slot_used     <= map_used;
    slot_link     <= map_link;
    special_nan   <= flag_nan;
    special_inf   <= flag_inf;
    special_sign  <= flag_sign;
    zero_negative <= flag_zero_negative;
    acc_tag       <= context_tag;
  end

  // Mark the slot file valid after the last product
  always @(posedge clk) begin
    if (rst)
      acc_valid <= 1'b0;
    else
      acc_valid <= chunk_valid & last;
  end

endmodule
