// Slot map

module tc_slot_map (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         base_load,
  input  wire         slot_load,
  input  wire [23:0]  product_base,
  input  wire [5:0]   c_base,
  output wire [15:0]  product_slot,
  output wire [12:0]  c_hit,
  output reg  [97:0]  map_limb,
  output reg  [13:0]  map_used,
  output reg  [12:0]  map_link
);

  // Terms 0..3 are the products with three limbs each, term 4 is c with two
  localparam TERMS = 5;
  localparam PAIRS = 10;
  localparam MARKS = 14;

  function [2:0] span;
    input integer term;
    begin
      span = (term == 4) ? 3'd2 : 3'd3;
    end
  endfunction

  function integer pair;
    input integer upper;
    input integer lower;
    begin
      pair = 4 * upper - (upper * (upper - 1)) / 2 + lower - upper - 1;
    end
  endfunction

  function integer mark_term;
    input integer mark;
    begin
      mark_term = (mark < 12) ? mark / 3 : 4;
    end
  endfunction

  function [2:0] mark_limb;
    input integer mark;
    integer limb;
    begin
      limb = (mark < 12) ? mark % 3 : mark - 12;
      mark_limb = limb[2:0];
    end
  endfunction

  function [3:0] count_marks;
    input [13:0] bits;
    begin
      count_marks = (({3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]})
                  +  ({3'd0, bits[3]} + {3'd0, bits[4]} + {3'd0, bits[5]}))
                  + (({3'd0, bits[6]} + {3'd0, bits[7]} + {3'd0, bits[8]})
                  +  ({3'd0, bits[9]} + {3'd0, bits[10]} + {3'd0, bits[11]}))
                  +  ({3'd0, bits[12]} + {3'd0, bits[13]});
    end
  endfunction

  wire [29:0] term_base = {c_base, product_base};

  // Clip the base difference of every pair to -3..3, stored as 0..6
  // Only differences in that range decide overlaps and order of the marks.
  wire [3*PAIRS-1:0] spacing;

  genvar upper;
  genvar lower;
  generate
    for (upper = 0; upper < TERMS - 1; upper = upper + 1) begin : upper_term
      for (lower = upper + 1; lower < TERMS; lower = lower + 1) begin : lower_term
        wire [6:0] difference = {1'b0, term_base[6*upper +: 6]} - {1'b0, term_base[6*lower +: 6]};
        wire       far_above  = ~difference[6] & (difference[5:0] >= 6'd3);
        wire       far_below  = difference[6] & (difference[5:0] <= 6'd61);

        assign spacing[3*pair(upper, lower) +: 3] = far_above ? 3'd6
                                                  : far_below ? 3'd0
                                                  : difference[2:0] + 3'd3;
      end
    end
  endgenerate

  // Register the bases and spacings in cycle t
  wire       base_clk;
  reg [29:0] base_held;
  reg [29:0] spacing_held;

  tc_clock_gate base_gate (
    .clk         (clk),
    .enable      (base_load),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always @(posedge base_clk) begin
    base_held    <= term_base;
    spacing_held <= spacing;
  end

  // Count the distinct limbs above the top limb of every term
  // A mark is counted only where no earlier term touches the same limb.
  reg [74:0] relation;
  reg [2:0]  distance;
  reg [13:0] first_mark;
  reg [13:0] above;
  reg [19:0] slot;
  reg [34:0] key;
  reg [6:0]  top;
  integer    term;
  integer    other;
  integer    mark;

  always @* begin
    for (term = 0; term < TERMS; term = term + 1) begin
      for (other = 0; other < TERMS; other = other + 1) begin
        if (other < term)
          distance = spacing_held[3*pair(other, term) +: 3];
        else if (other > term)
          distance = 3'd6 - spacing_held[3*pair(term, other) +: 3];
        else
          distance = 3'd3;
        relation[15*term + 3*other +: 3] = distance;
      end
    end

    for (mark = 0; mark < MARKS; mark = mark + 1) begin
      first_mark[mark] = 1'b1;
      for (other = 0; other < TERMS; other = other + 1) begin
        distance = relation[15*other + 3*mark_term(mark) +: 3];
        if (other < mark_term(mark) && distance >= 3'd3 - mark_limb(mark)
            && distance < span(other) + 3'd3 - mark_limb(mark))
          first_mark[mark] = 1'b0;
      end
    end

    for (term = 0; term < TERMS; term = term + 1) begin
      for (mark = 0; mark < MARKS; mark = mark + 1) begin
        distance = relation[15*term + 3*mark_term(mark) +: 3];
        above[mark] = (mark_term(mark) != term) && first_mark[mark]
                   && (distance >= span(term) + 3'd3 - mark_limb(mark));
      end
      slot[4*term +: 4] = count_marks(above);
      top = {1'b0, base_held[6*term +: 6]} + {4'd0, span(term)} - 7'd1;
      key[7*term +: 7] = top + {3'd0, slot[4*term +: 4]};
    end
  end

  // Register slots and run keys at the end of t+3
  // They must live in t+4..t+7 for the limb shifter and the slot adds. The
  // slot of c is kept one-hot because it selects c straight into the adders.
  wire       slot_clk;
  reg [15:0] slot_held;
  reg [12:0] c_hit_held;
  reg [34:0] key_held;

  tc_clock_gate slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always @(posedge slot_clk) begin
    slot_held  <= slot[15:0];
    c_hit_held <= 13'd1 << slot[19:16];
    key_held   <= key;
  end

  assign product_slot = slot_held;
  assign c_hit        = c_hit_held;

  // Derive limb, use and run link of every slot
  // Limb plus slot is constant along a run, so a slot takes the key of any
  // term that covers it and equal keys in neighbouring slots mean one run.
  wire [13:0] c_cover = {c_hit_held, 1'b0} | {1'b0, c_hit_held};
  reg  [97:0] slot_key;
  reg  [3:0]  number;
  integer     index;
  integer     member;

  always @* begin
    for (index = 0; index < MARKS; index = index + 1) begin
      number = index[3:0];
      slot_key[7*index +: 7] = key_held[28 +: 7] & {7{c_cover[index]}};
      map_used[index] = c_cover[index];
      for (member = 0; member < TERMS - 1; member = member + 1) begin
        if (number >= slot_held[4*member +: 4] && number < slot_held[4*member +: 4] + 4'd3) begin
          slot_key[7*index +: 7] = slot_key[7*index +: 7] | key_held[7*member +: 7];
          map_used[index] = 1'b1;
        end
      end
      map_limb[7*index +: 7] = (slot_key[7*index +: 7] - {3'd0, number}) & {7{map_used[index]}};
    end

    for (index = 0; index < MARKS - 1; index = index + 1)
      map_link[index] = map_used[index + 1] && (slot_key[7*index +: 7] == slot_key[7*index + 7 +: 7]);
  end

endmodule
