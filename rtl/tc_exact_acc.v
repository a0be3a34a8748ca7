// Exact accumulator

module tc_exact_acc (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         chunk_valid,
  input  wire [1:0]   chunk_index,
  input  wire         chunk_sign,
  input  wire [11:0]  chunk_slot,
  input  wire [63:0]  chunk_low,
  input  wire [63:0]  chunk_mid,
  input  wire [40:0]  chunk_high,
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

  wire first = chunk_index == 2'd0;
  wire last  = chunk_index == 2'd3;

  // Align the chunk and c hits to the slots they land in
  wire [13:0] high_hit   = {2'b00, chunk_slot};
  wire [13:0] mid_hit    = {1'b0, chunk_slot, 1'b0};
  wire [13:0] low_hit    = {chunk_slot, 2'b00};
  wire [13:0] c_high_hit = {1'b0, c_hit};
  wire [13:0] c_low_hit  = {c_hit, 1'b0};

  wire [67:0] c_high_wide = {{15{c_high[52]}}, c_high};
  wire [67:0] c_low_wide  = {4'd0, c_low};
  wire [63:0] high_wide   = {{23{chunk_sign}}, chunk_high};

  // Add the chunk into each slot it reaches
  // The limb shifter has already inverted the chunks of a negative product,
  // so only the sign extension and the carry-in of the negation are left.
  // The first product loads c in place of the old slot value. Slots that no
  // chunk reaches keep their clock stopped.
  genvar slot;
  generate
    for (slot = 0; slot < 14; slot = slot + 1) begin : slot_adder
      wire touched = high_hit[slot] | mid_hit[slot] | low_hit[slot];
      wire negate  = chunk_sign & touched;

      wire [63:0] chunk = ({64{high_hit[slot]}} & high_wide)
                        | ({64{mid_hit[slot]}} & chunk_mid)
                        | ({64{low_hit[slot]}} & chunk_low);

      reg  [67:0] value;
      wire [67:0] base = ({68{first & c_high_hit[slot]}} & c_high_wide)
                       | ({68{first & c_low_hit[slot]}} & c_low_wide)
                       | ({68{~first}} & value);
      wire [67:0] sum  = base + {{4{negate}}, chunk} + {67'd0, negate};

      wire value_clk;

      tc_clock_gate value_gate (
        .clk         (clk),
        .enable      (chunk_valid & (first | touched)),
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
