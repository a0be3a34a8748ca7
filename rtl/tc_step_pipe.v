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

  // Stop at a multiplier count other than 16 or 32
  // A product path takes 16 multipliers, and the step interval of 64 / MULTS
  // cycles must be whole, so other counts would elaborate into a wrong
  // datapath.
  generate
    if (MULTS != 16 && MULTS != 32) begin : unsupported_mults
      $fatal(1, "MULTS = %0d: the step datapath implements 16 or 32 multipliers only", MULTS);
    end
  endgenerate

  // Unpack in cycle t
  wire [3:1]  step_phase;
  wire        mul_valid;
  wire [1:0]  mul_index;
  wire [53*MULTS/16-1:0] mul_a;
  wire [53*MULTS/16-1:0] mul_b;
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

  tc_unpack #(
    .MULTS (MULTS)
  ) u_unpack (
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

  // Map limbs to slots in t..t+1, or t+1..t+3 with two paths
  wire [15:0] product_slot;
  wire [12:0] c_hit;
  wire [97:0] map_limb;
  wire [13:0] map_used;
  wire [12:0] map_link;

  tc_slot_map u_slot_map (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .base_load    ((MULTS == 32) ? step_phase[1] : step_valid),
    .slot_load    (step_phase[3]),
    .product_base (product_base),
    .c_base       (c_base),
    .product_slot (product_slot),
    .c_hit        (c_hit),
    .map_limb     (map_limb),
    .map_used     (map_used),
    .map_link     (map_link)
  );

  // Align c in t+1, or t+3 with two paths
  wire [52:0] c_high;
  wire [63:0] c_low;

  tc_c_align u_c_align (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load          ((MULTS == 32) ? step_phase[3] : step_phase[1]),
    .c_significand (c_significand),
    .c_offset      (c_offset),
    .c_high        (c_high),
    .c_low         (c_low)
  );

  // Multiply product k in t+k..t+k+1
  // With two paths, products 2j and 2j+1 run side by side in t+j..t+j+1.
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
    .slice_product (slice_product[447:0]),
    .product_valid (product_valid),
    .product_index (product_index),
    .product       (product)
  );

  // Carry the step context to the slot adds
  // With two paths the next step's context arrives at the end of t+3, while
  // the limb shifters and the slot adds of this step need it in t+4..t+5.
  wire [23:0] late_offset;
  wire [3:0]  late_sign;
  wire        late_nan;
  wire        late_inf;
  wire        late_inf_sign;
  wire        late_zero_negative;
  wire [9:0]  late_tag;

  generate
    if (MULTS == 32) begin : context_pipe
      tc_step_context u_step_context (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .load                  (step_phase[3]),
        .product_offset        (product_offset),
        .product_sign          (product_sign),
        .flag_nan              (flag_nan),
        .flag_inf              (flag_inf),
        .flag_sign             (flag_sign),
        .flag_zero_negative    (flag_zero_negative),
        .context_tag           (context_tag),
        .carried_offset        (late_offset),
        .carried_sign          (late_sign),
        .carried_nan           (late_nan),
        .carried_inf           (late_inf),
        .carried_inf_sign      (late_inf_sign),
        .carried_zero_negative (late_zero_negative),
        .carried_tag           (late_tag)
      );
    end else begin : context_direct
      assign late_offset        = product_offset;
      assign late_sign          = product_sign;
      assign late_nan           = flag_nan;
      assign late_inf           = flag_inf;
      assign late_inf_sign      = flag_sign;
      assign late_zero_negative = flag_zero_negative;
      assign late_tag           = context_tag;
    end
  endgenerate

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
    .product_offset (late_offset),
    .product_sign   (late_sign),
    .product_slot   (product_slot),
    .chunk_valid    (chunk_valid),
    .chunk_index    (chunk_index),
    .chunk_sign     (chunk_sign),
    .chunk_slot     (chunk_slot),
    .chunk_low      (chunk_low),
    .chunk_mid      (chunk_mid),
    .chunk_high     (chunk_high)
  );

  // Run the odd products on path Y
  // Its tree and limb shifter match path X, one index up.
  wire [MULTS/16-1:0]    path_sign;
  wire [12*MULTS/16-1:0] path_slot;
  wire [64*MULTS/16-1:0] path_low;
  wire [64*MULTS/16-1:0] path_mid;
  wire [41*MULTS/16-1:0] path_high;

  generate
    if (MULTS == 32) begin : path_y
      wire         tree_valid;
      wire [1:0]   tree_index;
      wire [105:0] tree_product;
      wire         shift_valid;
      wire [1:0]   shift_index;
      wire         shift_sign;
      wire [11:0]  shift_slot;
      wire [63:0]  shift_low;
      wire [63:0]  shift_mid;
      wire [40:0]  shift_high;

      tc_product_tree u_product_tree (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .slice_valid   (slice_valid),
        .slice_index   ({slice_index[1], 1'b1}),
        .slice_product (slice_product[895:448]),
        .product_valid (tree_valid),
        .product_index (tree_index),
        .product       (tree_product)
      );

      tc_limb_shift u_limb_shift (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .product_valid  (tree_valid),
        .product_index  (tree_index),
        .product        (tree_product),
        .product_offset (late_offset),
        .product_sign   (late_sign),
        .product_slot   (product_slot),
        .chunk_valid    (shift_valid),
        .chunk_index    (shift_index),
        .chunk_sign     (shift_sign),
        .chunk_slot     (shift_slot),
        .chunk_low      (shift_low),
        .chunk_mid      (shift_mid),
        .chunk_high     (shift_high)
      );

      assign path_sign = {shift_sign, chunk_sign};
      assign path_slot = {shift_slot, chunk_slot};
      assign path_low  = {shift_low, chunk_low};
      assign path_mid  = {shift_mid, chunk_mid};
      assign path_high = {shift_high, chunk_high};
    end else begin : path_x_only
      assign path_sign = chunk_sign;
      assign path_slot = chunk_slot;
      assign path_low  = chunk_low;
      assign path_mid  = chunk_mid;
      assign path_high = chunk_high;
    end
  endgenerate

  // Accumulate into the slots in t+5..t+8, or t+5..t+6 with two paths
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

  tc_exact_acc #(
    .MULTS (MULTS)
  ) u_exact_acc (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .chunk_valid        (chunk_valid),
    .chunk_index        (chunk_index),
    .chunk_sign         (path_sign),
    .chunk_slot         (path_slot),
    .chunk_low          (path_low),
    .chunk_mid          (path_mid),
    .chunk_high         (path_high),
    .c_high             (c_high),
    .c_low              (c_low),
    .c_hit              (c_hit),
    .map_limb           (map_limb),
    .map_used           (map_used),
    .map_link           (map_link),
    .flag_nan           (late_nan),
    .flag_inf           (late_inf),
    .flag_sign          (late_inf_sign),
    .flag_zero_negative (late_zero_negative),
    .context_tag        (late_tag),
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

  // Resolve the runs in t+9..t+11, two cycles earlier with two paths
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

  // Round and pack in t+12, or t+10 with two paths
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
