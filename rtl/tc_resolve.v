// Run resolve and extract

module tc_resolve (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,
  input  wire               acc_valid,
  input  wire [9:0]         acc_tag,
  input  wire [14*68-1:0]   slot_value,
  input  wire [14*7-1:0]    slot_limb,
  input  wire [13:0]        slot_used,
  input  wire [12:0]        slot_link,
  input  wire               special_nan,
  input  wire               special_inf,
  input  wire               special_sign,
  input  wire               zero_negative,
  output reg                pack_valid,
  output reg  [9:0]         pack_tag,
  output reg  [54:0]        pack_window,
  output reg  [11:0]        pack_exponent,
  output reg                pack_sign,
  output reg                pack_sticky,
  output reg                pack_increment,
  output reg                pack_decrement,
  output reg                pack_zero,
  output reg                pack_infinity,
  output reg                pack_nan
);

  localparam SLOTS = 14;

  // Propagate toward slot 0, y[s] = g[s] | p[s] & y[s+1]
  function [SLOTS-1:0] chain_up;
    input [SLOTS-1:0] local_generate;
    input [SLOTS-1:0] local_propagate;
    reg   [SLOTS-1:0] g;
    reg   [SLOTS-1:0] p;
    reg   [SLOTS-1:0] g_next;
    reg   [SLOTS-1:0] p_next;
    integer span;
    integer s;
    begin
      g = local_generate;
      p = local_propagate;
      for (span = 1; span < SLOTS; span = span * 2) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
          if (s + span < SLOTS) begin
            g_next[s] = g[s] | p[s] & g[s+span];
            p_next[s] = p[s] & p[s+span];
          end else begin
            g_next[s] = g[s];
            p_next[s] = p[s];
          end
        end
        g = g_next;
        p = p_next;
      end
      chain_up = g;
    end
  endfunction

  // Propagate away from slot 0, y[s] = g[s] | p[s] & y[s-1]
  function [SLOTS-1:0] chain_down;
    input [SLOTS-1:0] local_generate;
    input [SLOTS-1:0] local_propagate;
    reg   [SLOTS-1:0] g;
    reg   [SLOTS-1:0] p;
    reg   [SLOTS-1:0] g_next;
    reg   [SLOTS-1:0] p_next;
    integer span;
    integer s;
    begin
      g = local_generate;
      p = local_propagate;
      for (span = 1; span < SLOTS; span = span * 2) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
          if (s >= span) begin
            g_next[s] = g[s] | p[s] & g[s-span];
            p_next[s] = p[s] & p[s-span];
          end else begin
            g_next[s] = g[s];
            p_next[s] = p[s];
          end
        end
        g = g_next;
        p = p_next;
      end
      chain_down = g;
    end
  endfunction

  // OR every slot above s
  function [SLOTS-1:0] any_above;
    input [SLOTS-1:0] flags;
    begin
      any_above = chain_down({flags[SLOTS-2:0], 1'b0}, {SLOTS{1'b1}});
    end
  endfunction

  // Count leading zeros of a nonzero word
  function [5:0] leading_zeros;
    input [63:0] word;
    reg   [31:0] valid_2;
    reg   [31:0] count_2;
    reg   [15:0] valid_4;
    reg   [31:0] count_4;
    reg   [7:0]  valid_8;
    reg   [23:0] count_8;
    reg   [3:0]  valid_16;
    reg   [15:0] count_16;
    reg   [9:0]  count_32;
    integer i;
    begin
      for (i = 0; i < 32; i = i + 1) begin
        valid_2[i] = word[2*i+1] | word[2*i];
        count_2[i] = ~word[2*i+1];
      end
      for (i = 0; i < 16; i = i + 1) begin
        valid_4[i] = valid_2[2*i+1] | valid_2[2*i];
        count_4[2*i +: 2] = valid_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
      end
      for (i = 0; i < 8; i = i + 1) begin
        valid_8[i] = valid_4[2*i+1] | valid_4[2*i];
        count_8[3*i +: 3] = valid_4[2*i+1] ? {1'b0, count_4[4*i+2 +: 2]} : {1'b1, count_4[4*i +: 2]};
      end
      for (i = 0; i < 4; i = i + 1) begin
        valid_16[i] = valid_8[2*i+1] | valid_8[2*i];
        count_16[4*i +: 4] = valid_8[2*i+1] ? {1'b0, count_8[6*i+3 +: 3]} : {1'b1, count_8[6*i +: 3]};
      end
      for (i = 0; i < 2; i = i + 1)
        count_32[5*i +: 5] = valid_16[2*i+1] ? {1'b0, count_16[8*i+4 +: 4]} : {1'b1, count_16[8*i +: 4]};
      leading_zeros = (valid_16[3] | valid_16[2]) ? {1'b0, count_32[9:5]} : {1'b1, count_32[4:0]};
    end
  endfunction

  // AND bits 0 to i for every i
  function [58:0] prefix_and;
    input [58:0] word;
    reg   [63:0] level;
    integer span;
    integer i;
    begin
      level = {5'b11111, word};
      for (span = 1; span < 64; span = span * 2)
        for (i = 2 * span - 1; i < 64; i = i + 2 * span)
          level[i] = level[i] & level[i-span];
      for (span = 16; span >= 1; span = span / 2)
        for (i = 3 * span - 1; i < 64; i = i + 2 * span)
          level[i] = level[i] & level[i-span];
      prefix_and = level[58:0];
    end
  endfunction

  // OR bits 0 to i for every i
  function [71:0] prefix_or;
    input [71:0] word;
    reg   [127:0] level;
    integer span;
    integer i;
    begin
      level = {56'd0, word};
      for (span = 1; span < 128; span = span * 2)
        for (i = 2 * span - 1; i < 128; i = i + 2 * span)
          level[i] = level[i] | level[i-span];
      for (span = 32; span >= 1; span = span / 2)
        for (i = 3 * span - 1; i < 128; i = i + 2 * span)
          level[i] = level[i] | level[i-span];
      prefix_or = level[71:0];
    end
  endfunction

  // Gate the stage clocks
  wire [3:0] slot_clk;
  wire       select_clk;
  wire       extract_clk;
  reg        resolved_valid;
  reg        selected_valid;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : slot_gate
      tc_clock_gate u_gate (
        .clk         (clk),
        .enable      (acc_valid),
        .force_open  (rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[s])
      );
    end
  endgenerate

  tc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (resolved_valid),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  tc_clock_gate u_extract_gate (
    .clk         (clk),
    .enable      (selected_valid),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (extract_clk)
  );

  // Pipeline the valid bit
  always @(posedge clk) begin
    if (rst) begin
      resolved_valid <= 1'b0;
      selected_valid <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      resolved_valid <= acc_valid;
      selected_valid <= resolved_valid;
      pack_valid <= selected_valid;
    end
  end

  // Resolve the run carries (t+9)
  //
  // Field s adds bits 67:64 of the slot below as a sign-extended nibble.
  // A nibble that turns negative after the excess from below lends one to
  // the field above. Resolving that excess chain first leaves one plain
  // two's complement operand, so the fields add as a segmented adder.

  wire [SLOTS-1:0] link_below = {1'b0, slot_link};
  wire [SLOTS-1:0] excess_generate;
  wire [SLOTS-1:0] excess_propagate;
  wire [SLOTS-1:0] field_generate_0;
  wire [SLOTS-1:0] field_propagate_0;
  wire [SLOTS-1:0] field_generate_1;
  wire [SLOTS-1:0] field_generate;
  wire [SLOTS-1:0] field_propagate_1;
  wire [SLOTS-1:0] field_propagate;
  wire [SLOTS-1:0] excess_in;
  wire [SLOTS-1:0] carry_in;
  wire [SLOTS*64-1:0] digit_next;

  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : field
      wire [63:0] low = slot_value[68*s +: 64];
      wire [3:0]  nibble;

      if (s < SLOTS - 1) begin : linked
        assign nibble = slot_link[s] ? slot_value[68*(s+1)+64 +: 4] : 4'b0000;
      end else begin : last
        assign nibble = 4'b0000;
      end

      assign excess_generate[s] = nibble[3];
      assign excess_propagate[s] = link_below[s] & ~|nibble;

      // Add the nibble to the bottom five bits, less one, as is and plus one
      wire [6:0] bottom = {2'b00, low[4:0]} + {{3{nibble[3]}}, nibble};
      wire [6:0] bottom_less = bottom - 7'd1;
      wire [6:0] bottom_more = bottom + 7'd1;

      // Form the field carry for each excess and carry in
      wire       high_ones = &low[63:5];
      wire       high_zero = ~|low[63:5];
      wire       negative_0 = nibble[3];
      wire       negative_1 = nibble[3] | ~|nibble;

      assign field_generate_0[s] = negative_0 ? ~(high_zero & bottom[6]) : high_ones & bottom[5];
      assign field_propagate_0[s] = negative_0 ? ~(high_zero & bottom_more[6]) : high_ones & bottom_more[5];
      assign field_generate_1[s] = negative_1 ? ~(high_zero & bottom_less[6]) : high_ones & bottom_less[5];
      assign field_propagate_1[s] = negative_1 ? ~(high_zero & bottom[6]) : high_ones & bottom[5];

      assign field_generate[s] = excess_in[s] ? field_generate_1[s] : field_generate_0[s];
      assign field_propagate[s] = excess_in[s] ? field_propagate_1[s] : field_propagate_0[s];

      // Find the bits that flip when the upper 59 bits step by one
      wire [58:0] ones_below = prefix_and({low[62:5], 1'b1});
      wire [58:0] zeros_below = prefix_and({~low[62:5], 1'b1});

      // Pick the digit once excess and carry are known
      wire [6:0] sum = (excess_in[s] == carry_in[s]) ? bottom : (carry_in[s] ? bottom_more : bottom_less);
      wire       step_up = ~sum[6] & sum[5];
      wire       step_down = sum[6];
      wire [58:0] flip = {59{step_up}} & ones_below | {59{step_down}} & zeros_below;

      assign digit_next[64*s +: 64] = {low[63:5] ^ flip, sum[4:0]};
    end
  endgenerate

  wire [SLOTS-1:0] excess = chain_up(excess_generate, excess_propagate);
  assign excess_in = link_below & {1'b0, excess[SLOTS-1:1]};

  wire [SLOTS-1:0] carry_generate = link_below & {1'b0, field_generate[SLOTS-1:1]};
  wire [SLOTS-1:0] carry_propagate = link_below & {1'b0, field_propagate[SLOTS-1:1]};
  assign carry_in = chain_up(carry_generate, carry_propagate);

  // Register the resolved digits
  wire [SLOTS*64-1:0] digit;
  reg [SLOTS*7-1:0]  digit_limb;
  reg [SLOTS-1:0]    digit_used;
  reg [SLOTS-2:0]    digit_link;
  reg [9:0]          resolved_tag;
  reg                resolved_nan;
  reg                resolved_infinity;
  reg                resolved_infinity_sign;
  reg                resolved_zero_negative;

  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : digit_register
      reg [63:0] stored;
      always @(posedge slot_clk[s/4]) begin
        stored <= digit_next[64*s +: 64];
      end
      assign digit[64*s +: 64] = stored;
    end
  endgenerate

  always @(posedge slot_clk[0]) begin
    digit_limb <= slot_limb;
    digit_used <= slot_used;
    digit_link <= slot_link;
    resolved_tag <= acc_tag;
    resolved_nan <= special_nan;
    resolved_infinity <= special_inf;
    resolved_infinity_sign <= special_sign;
    resolved_zero_negative <= zero_negative;
  end

  // Select the run and its lead slot (t+10)
  //
  // A negative run is taken as its one's complement. The missing one, and
  // the borrow of a rest of the other sign, go to the rounding as a step of
  // one at the window's bottom bit. Below the run the magnitude reads as
  // copies of the sign, so a run of all ones has its lead in the limb below.

  wire [SLOTS-1:0] digit_link_above = {digit_link, 1'b0};
  wire [SLOTS-1:0] digit_link_below = {1'b0, digit_link};
  wire [SLOTS-1:0] digit_zero;
  wire [SLOTS-1:0] digit_ones;
  wire [SLOTS-1:0] digit_top;
  wire [SLOTS-1:0] limb_from_17;
  wire [SLOTS-1:0] limb_is_16;
  wire [SLOTS-1:0] limb_from_18;
  wire [SLOTS-1:0] limb_is_17;

  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : slot_flag
      wire [6:0] limb = digit_limb[7*s +: 7];
      assign digit_zero[s] = ~|digit[64*s +: 64];
      assign digit_ones[s] = &digit[64*s +: 64];
      assign digit_top[s] = digit[64*s+63];
      assign limb_from_17[s] = limb >= 7'd17;
      assign limb_is_16[s] = limb == 7'd16;
      assign limb_from_18[s] = limb >= 7'd18;
      assign limb_is_17[s] = limb == 7'd17;
    end
  endgenerate

  // Copy each run's sign down from its top slot
  wire [SLOTS-1:0] run_negative = chain_down(digit_top & ~digit_link_above, digit_link_above);

  wire [SLOTS-1:0] slot_nonzero = digit_used & ~digit_zero;
  wire [SLOTS-1:0] magnitude_nonzero;

  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : magnitude_flag
      assign magnitude_nonzero[s] = digit_used[s] & (run_negative[s] ? ~digit_ones[s] : ~digit_zero[s]);
    end
  endgenerate

  // Find the selected run and lead slot
  wire [SLOTS-1:0] first_nonzero = slot_nonzero & ~any_above(slot_nonzero);
  wire [SLOTS-1:0] in_selected = chain_down(first_nonzero, digit_link_above);
  wire [SLOTS-1:0] first_magnitude = magnitude_nonzero & ~any_above(magnitude_nonzero);
  wire [SLOTS-1:0] lead = first_magnitude & in_selected;
  wire [SLOTS-1:0] run_bottom = in_selected & ~digit_link_below;
  wire             lead_in_run = |lead;
  wire             lead_below_run = |first_nonzero & ~lead_in_run;

  // Take the sign of the rest below
  wire [SLOTS-1:0] rest_nonzero = slot_nonzero & ~in_selected;
  wire [SLOTS-1:0] rest_first = rest_nonzero & ~any_above(rest_nonzero);
  wire             negative = |(first_nonzero & run_negative);
  wire             rest_negative = |(rest_first & run_negative);
  wire             borrow = |rest_nonzero & (rest_negative ^ negative);

  // Flag zero digits below each slot in its run
  wire [SLOTS-1:0] zero_below = chain_up(~digit_link_below, {1'b0, digit_zero[SLOTS-1:1]});
  wire [SLOTS-1:0] zero_below_next = {1'b1, zero_below[SLOTS-1:1]};

  // Fetch the lead limb and the one below. A lead below limb 17 fetches
  // limbs 17 and 16 instead, because the window then sits at the subnormal lsb.
  wire pair_normal = |(lead & limb_from_17) | lead_below_run & |(run_bottom & limb_from_18);
  wire pair_subnormal = |(lead & limb_is_16) | lead_below_run & |(run_bottom & limb_is_17);
  wire [SLOTS-1:0] high_select = lead & limb_from_17;
  wire [SLOTS-1:0] low_select = {lead[SLOTS-2:0] & digit_link & limb_from_17[SLOTS-2:0], 1'b0} | lead & limb_is_16;

  reg [63:0] pair_high_next;
  reg [63:0] pair_low_next;
  reg [6:0]  lead_limb_next;
  reg [6:0]  bottom_limb_next;
  integer slot;

  always @* begin
    pair_high_next = 64'd0;
    pair_low_next = 64'd0;
    lead_limb_next = 7'd0;
    bottom_limb_next = 7'd0;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      pair_high_next = pair_high_next | {64{high_select[slot]}} & digit[64*slot +: 64];
      pair_low_next = pair_low_next | {64{low_select[slot]}} & digit[64*slot +: 64];
      lead_limb_next = lead_limb_next | {7{lead[slot]}} & digit_limb[7*slot +: 7];
      bottom_limb_next = bottom_limb_next | {7{run_bottom[slot]}} & digit_limb[7*slot +: 7];
    end
  end

  wire [6:0] window_limb_next = !pair_normal ? 7'd17 : (lead_in_run ? lead_limb_next : bottom_limb_next - 7'd1);
  wire zero_below_normal = lead_below_run | |(lead & (~digit_link_below | zero_below_next));
  wire zero_below_subnormal = lead_below_run | |(lead & zero_below);
  wire zero_below_pair_next = pair_normal ? zero_below_normal : (pair_subnormal & zero_below_subnormal);

  reg [63:0] pair_high;
  reg [63:0] pair_low;
  reg        high_forced;
  reg        low_forced;
  reg [6:0]  window_limb;
  reg        selected_negative;
  reg        zero_below_pair;
  reg        selected_rest;
  reg        selected_increment;
  reg        selected_decrement;
  reg        selected_zero;
  reg [9:0]  selected_tag;
  reg        selected_nan;
  reg        selected_infinity;
  reg        selected_sign;

  // Register the selection
  always @(posedge select_clk) begin
    pair_high <= pair_high_next;
    pair_low <= pair_low_next;
    high_forced <= ~pair_normal;
    low_forced <= ~pair_normal & ~pair_subnormal;
    window_limb <= window_limb_next;
    selected_negative <= negative;
    zero_below_pair <= zero_below_pair_next;
    selected_rest <= |rest_nonzero;
    selected_increment <= negative & ~borrow;
    selected_decrement <= ~negative & borrow;
    selected_zero <= ~|slot_nonzero;
    selected_tag <= resolved_tag;
    selected_nan <= resolved_nan;
    selected_infinity <= resolved_infinity;
    selected_sign <= resolved_infinity ? resolved_infinity_sign : (~|slot_nonzero ? resolved_zero_negative : negative);
  end

  // Extract the window, borrow and sticky (t+11)

  // Form the magnitude, and keep the run's own bits for the sticky
  wire [63:0]  value_high = high_forced ? 64'd0 : pair_high;
  wire [63:0]  value_low = low_forced ? 64'd0 : pair_low;
  wire [63:0]  magnitude_high = high_forced ? 64'd0 : pair_high ^ {64{selected_negative}};
  wire [63:0]  magnitude_low = low_forced ? 64'd0 : pair_low ^ {64{selected_negative}};

  // Align the lead to the window top, at most to bit 1126 in limb 17
  wire [5:0]   lead_zeros = leading_zeros(magnitude_high);
  wire         window_capped = window_limb == 7'd17;
  wire         subnormal_window = window_capped & ~|magnitude_high[63:39];
  wire [5:0]   shift = subnormal_window ? 6'd25 : lead_zeros;

  wire [127:0] aligned = {magnitude_high, magnitude_low} << shift;
  wire [55:0]  window = aligned[127:72];

  // Check the run bits below the window from the one-hot lead
  wire [71:0]  below_any = prefix_or({value_high[7:0], value_low});
  wire [63:0]  reversed_high;
  wire [71:0]  above_any;
  wire [63:0]  lead_one_hot;

  generate
    for (s = 0; s < 64; s = s + 1) begin : reverse
      assign reversed_high[s] = magnitude_high[63-s];
    end
    for (s = 0; s < 63; s = s + 1) begin : leading
      assign lead_one_hot[s] = magnitude_high[s] & ~above_any[62-s];
    end
  endgenerate

  assign lead_one_hot[63] = magnitude_high[63];

  assign above_any = prefix_or({8'd0, reversed_high});

  wire         below_nonzero = subnormal_window ? below_any[46] : |(lead_one_hot & below_any[71:8]);
  wire         low_zero = zero_below_pair & ~below_nonzero;

  // Bias the exponent, counting the hidden bit
  wire [12:0]  window_exponent = {window_limb, ~shift} - 13'd1125;
  wire [11:0]  exponent = subnormal_window ? {11'd0, window[55]} : window_exponent[11:0];

  // Register the round inputs
  always @(posedge extract_clk) begin
    pack_tag <= selected_tag;
    pack_window <= window[54:0];
    pack_exponent <= exponent;
    pack_sign <= selected_sign;
    pack_sticky <= selected_rest | ~low_zero;
    pack_increment <= selected_increment & low_zero;
    pack_decrement <= selected_decrement & low_zero;
    pack_zero <= selected_zero;
    pack_infinity <= selected_infinity;
    pack_nan <= selected_nan;
  end

endmodule
