// Step datapath

module tc_step_pipe #(
  parameter MULTS = 16
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        step_valid,
  input  wire [63:0] a0,
  input  wire [63:0] a1,
  input  wire [63:0] a2,
  input  wire [63:0] a3,
  input  wire [63:0] b0,
  input  wire [63:0] b1,
  input  wire [63:0] b2,
  input  wire [63:0] b3,
  input  wire [63:0] c,
  input  wire [9:0]  step_tag,
  output wire        result_valid,
  output wire [63:0] result,
  output wire [9:0]  result_tag
);

  // Stop at a multiplier count other than 16
  // The slices of both significands pair up as a 4 x 4 square, so any other
  // count would elaborate into a wrong datapath.
  generate
    if (MULTS != 16) begin : unsupported_mults
      $fatal(1, "MULTS = %0d: the step datapath implements 16 multipliers only", MULTS);
    end
  endgenerate

  // Unpack in cycle t
  wire [3:1]  step_phase;
  wire        mul_valid;
  wire [1:0]  mul_index;
  wire [52:0] mul_a;
  wire [52:0] mul_b;
  wire [23:0] product_base;
  wire [5:0]  c_base;
  wire [53:0] c_significand;
  wire [5:0]  c_offset;
  wire [23:0] product_offset;
  wire [3:0]  product_sign;
  wire        flag_nan;
  wire        flag_inf;
  wire        flag_sign;
  wire        flag_zero_negative;
  wire [9:0]  context_tag;

  tc_unpack u_unpack (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .step_valid         (step_valid),
    .a0                 (a0),
    .a1                 (a1),
    .a2                 (a2),
    .a3                 (a3),
    .b0                 (b0),
    .b1                 (b1),
    .b2                 (b2),
    .b3                 (b3),
    .c                  (c),
    .step_tag           (step_tag),
    .step_phase         (step_phase),
    .mul_valid          (mul_valid),
    .mul_index          (mul_index),
    .mul_a              (mul_a),
    .mul_b              (mul_b),
    .product_base       (product_base),
    .c_base             (c_base),
    .c_significand      (c_significand),
    .c_offset           (c_offset),
    .product_offset     (product_offset),
    .product_sign       (product_sign),
    .flag_nan           (flag_nan),
    .flag_inf           (flag_inf),
    .flag_sign          (flag_sign),
    .flag_zero_negative (flag_zero_negative),
    .context_tag        (context_tag)
  );

  // Map limbs to slots in t..t+1
  wire [15:0] product_slot;
  wire [12:0] c_hit;
  wire [97:0] map_limb;
  wire [13:0] map_used;
  wire [12:0] map_link;

  tc_slot_map u_slot_map (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .base_load    (step_valid),
    .slot_load    (step_phase[3]),
    .product_base (product_base),
    .c_base       (c_base),
    .product_slot (product_slot),
    .c_hit        (c_hit),
    .map_limb     (map_limb),
    .map_used     (map_used),
    .map_link     (map_link)
  );

  // Align c in t+1
  wire [52:0] c_high;
  wire [63:0] c_low;

  tc_c_align u_c_align (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load          (step_phase[1]),
    .c_significand (c_significand),
    .c_offset      (c_offset),
    .c_high        (c_high),
    .c_low         (c_low)
  );

  // Multiply product k in t+k..t+k+1
  wire               slice_valid;
  wire [1:0]         slice_index;
  wire [MULTS*28-1:0] slice_product;

  tc_slice_mul_array #(
    .MULTS (MULTS)
  ) u_slice_mul_array (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .mul_valid     (mul_valid),
    .mul_index     (mul_index),
    .mul_a         (mul_a),
    .mul_b         (mul_b),
    .slice_valid   (slice_valid),
    .slice_index   (slice_index),
    .slice_product (slice_product)
  );

  // Reduce the slice products in t+k+2..t+k+3
  wire         product_valid;
  wire [1:0]   product_index;
  wire [105:0] product;

  tc_product_tree u_product_tree (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .slice_valid   (slice_valid),
    .slice_index   (slice_index),
    .slice_product (slice_product),
    .product_valid (product_valid),
    .product_index (product_index),
    .product       (product)
  );

  // Shift product k into limbs in t+k+4
  wire        chunk_valid;
  wire [1:0]  chunk_index;
  wire        chunk_sign;
  wire [11:0] chunk_slot;
  wire [63:0] chunk_low;
  wire [63:0] chunk_mid;
  wire [40:0] chunk_high;

  tc_limb_shift u_limb_shift (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .product_valid  (product_valid),
    .product_index  (product_index),
    .product        (product),
    .product_offset (product_offset),
    .product_sign   (product_sign),
    .product_slot   (product_slot),
    .chunk_valid    (chunk_valid),
    .chunk_index    (chunk_index),
    .chunk_sign     (chunk_sign),
    .chunk_slot     (chunk_slot),
    .chunk_low      (chunk_low),
    .chunk_mid      (chunk_mid),
    .chunk_high     (chunk_high)
  );

  // Accumulate into the slots in t+5..t+8
  wire         acc_valid;
  wire [9:0]   acc_tag;
  wire [951:0] slot_value;
  wire [97:0]  slot_limb;
  wire [13:0]  slot_used;
  wire [12:0]  slot_link;
  wire         special_nan;
  wire         special_inf;
  wire         special_sign;
  wire         zero_negative;

  tc_exact_acc u_exact_acc (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .chunk_valid        (chunk_valid),
    .chunk_index        (chunk_index),
    .chunk_sign         (chunk_sign),
    .chunk_slot         (chunk_slot),
    .chunk_low          (chunk_low),
    .chunk_mid          (chunk_mid),
    .chunk_high         (chunk_high),
    .c_high             (c_high),
    .c_low              (c_low),
    .c_hit              (c_hit),
    .map_limb           (map_limb),
    .map_used           (map_used),
    .map_link           (map_link),
    .flag_nan           (flag_nan),
    .flag_inf           (flag_inf),
    .flag_sign          (flag_sign),
    .flag_zero_negative (flag_zero_negative),
    .context_tag        (context_tag),
    .acc_valid          (acc_valid),
    .acc_tag            (acc_tag),
    .slot_value         (slot_value),
    .slot_limb          (slot_limb),
    .slot_used          (slot_used),
    .slot_link          (slot_link),
    .special_nan        (special_nan),
    .special_inf        (special_inf),
    .special_sign       (special_sign),
    .zero_negative      (zero_negative)
  );

  // Resolve the runs in t+9..t+11
  wire        pack_valid;
  wire [9:0]  pack_tag;
  wire [54:0] pack_window;
  wire [11:0] pack_exponent;
  wire        pack_sign;
  wire        pack_sticky;
  wire        pack_increment;
  wire        pack_decrement;
  wire        pack_zero;
  wire        pack_infinity;
  wire        pack_nan;

  tc_resolve u_resolve (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_tag        (acc_tag),
    .slot_value     (slot_value),
    .slot_limb      (slot_limb),
    .slot_used      (slot_used),
    .slot_link      (slot_link),
    .special_nan    (special_nan),
    .special_inf    (special_inf),
    .special_sign   (special_sign),
    .zero_negative  (zero_negative),
    .pack_valid     (pack_valid),
    .pack_tag       (pack_tag),
    .pack_window    (pack_window),
    .pack_exponent  (pack_exponent),
    .pack_sign      (pack_sign),
    .pack_sticky    (pack_sticky),
    .pack_increment (pack_increment),
    .pack_decrement (pack_decrement),
    .pack_zero      (pack_zero),
    .pack_infinity  (pack_infinity),
    .pack_nan       (pack_nan)
  );

  // Round and pack in t+12
  tc_round_pack u_round_pack (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pack_valid     (pack_valid),
    .pack_tag       (pack_tag),
    .pack_window    (pack_window),
    .pack_exponent  (pack_exponent),
    .pack_sign      (pack_sign),
    .pack_sticky    (pack_sticky),
    .pack_increment (pack_increment),
    .pack_decrement (pack_decrement),
    .pack_zero      (pack_zero),
    .pack_infinity  (pack_infinity),
    .pack_nan       (pack_nan),
    .result_valid   (result_valid),
    .result         (result),
    .result_tag     (result_tag)
  );

endmodule
