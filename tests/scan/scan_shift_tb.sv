// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int WINDOW = 16;
  localparam int MAX_CYCLES = LONGEST_CHAIN + WINDOW;
  localparam int CORE = 0;
  localparam int RING = 1;
  localparam int REPORT_LIMIT = 20;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fill_valid = 1'b0;
  logic [1:0] fill_sel = 2'd0;
  logic [255:0] fill_data = '0;
  wire [2:0] fill_ready;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  wire cmd_ready;
  wire res_valid;
  wire [255:0] res_data;
  logic res_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in = 8'h00;
  wire [7:0] ring_out;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  soapberry_tc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fill_valid(fill_valid),
    .fill_sel(fill_sel),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit pattern [CHAIN_COUNT][MAX_CYCLES];
  int out_errors [CHAIN_COUNT];
  int flop_errors [CHAIN_COUNT];
  int held_errors [CHAIN_COUNT];
  int out_checks [CHAIN_COUNT];
  int flop_checks [CHAIN_COUNT];
  int reports = 0;
  int passed = 0;
  int failed = 0;
  int unsigned pattern_seed = 1;

  // Draw one pseudo-random pattern a chain
  function automatic void draw_patterns(int unsigned seed);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int unsigned state = seed ^ (32'h9e37_79b9 * (chain + 1));
      if (state == 0) state = 32'h1;
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
    end
  endfunction

  // Predict scan_out after a shift edge
  // The flip-flops start unknown, so scan_out must stay x until the first
  // pattern bit arrives. That holds the chain length from both sides.
  function automatic logic expected_out(int chain, int cycle);
    int first = cycle - CHAIN_LENGTH[chain] + 1;
    if (first < 0) return 1'bx;
    return pattern[chain][first] ^ CHAIN_INVERTING[chain];
  endfunction

  // Predict a flip-flop's QN after a shift edge
  function automatic logic expected_qn(int flop, int cycle);
    int first = cycle - FLOP_POSITION[flop];
    if (first < 0) return 1'bx;
    return ~(pattern[FLOP_CHAIN[flop]][first] ^ FLOP_INVERTED[flop]);
  endfunction

  // Print the first mismatches
  function automatic void report(string text);
    reports++;
    if (reports <= REPORT_LIMIT) $display("scan_shift_tb: %s", text);
    else if (reports == REPORT_LIMIT + 1) $display("scan_shift_tb: further mismatches are counted only");
  endfunction

  // Shift every chain of one clock while the other clock stands still
  task automatic shift_phase(int clock);
    int cycles = 0;
    logic [16:0] held = scan_out;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_CLOCK[chain] == clock && CHAIN_LENGTH[chain] + WINDOW > cycles) cycles = CHAIN_LENGTH[chain] + WINDOW;
    end
    $display("scan_shift_tb: shifting %0d cycles on %s", cycles, clock == CORE ? "core_clk" : "ring_clk");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_CLOCK[chain] == clock) scan_in[CHAIN_SCAN_IN[chain]] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2);
      if (clock == CORE) core_clk = 1'b1;
      else ring_clk = 1'b1;
      #(PERIOD_NS / 4);

      // Compare scan_out
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic seen = scan_out[CHAIN_SCAN_OUT[chain]];
        if (CHAIN_CLOCK[chain] != clock) begin
          if (seen !== held[CHAIN_SCAN_OUT[chain]]) begin
            held_errors[chain]++;
            report($sformatf("chain %0d moved in cycle %0d of the other clock", CHAIN_INDEX[chain], cycle));
          end
        end else begin
          logic expected = expected_out(chain, cycle);
          out_checks[chain]++;
          if (seen !== expected) begin
            out_errors[chain]++;
            report($sformatf("chain %0d: scan_out %b in cycle %0d, expected %b", CHAIN_INDEX[chain], seen, cycle, expected));
          end
        end
      end

      // Compare every flip-flop near the end
      if (cycle >= cycles - WINDOW) begin
        for (int flop = 0; flop < FLOP_COUNT; flop++) begin
          int chain = FLOP_CHAIN[flop];
          if (CHAIN_CLOCK[chain] == clock) begin
            logic expected = expected_qn(flop, cycle);
            flop_checks[chain]++;
            if (flop_qn[flop] !== expected) begin
              flop_errors[chain]++;
              report($sformatf("chain %0d: flip-flop %0d QN %b in cycle %0d, expected %b", CHAIN_INDEX[chain],
                               FLOP_POSITION[flop], flop_qn[flop], cycle, expected));
            end
          end
        end
      end

      #(PERIOD_NS / 4);
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // Count one item
  function automatic void tally(string item, int errors);
    if (errors == 0) passed++;
    else failed++;
    $display("%s  %s", errors == 0 ? "PASS" : "FAIL", item);
  endfunction

  initial begin
    void'($value$plusargs("pattern_seed=%d", pattern_seed));
    draw_patterns(pattern_seed);
    $display("scan_shift_tb: %0d chains, %0d flip-flops, pattern seed %0d", CHAIN_COUNT, FLOP_COUNT, pattern_seed);
    #(PERIOD_NS);

    shift_phase(CORE);
    shift_phase(RING);

    // Summarize by chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic string name = $sformatf("chain %0d on %s, %0d flip-flops, %s", CHAIN_INDEX[chain],
                              CHAIN_CLOCK[chain] == CORE ? "core_clk" : "ring_clk", CHAIN_LENGTH[chain],
                              CHAIN_INVERTING[chain] ? "inverting" : "not inverting");
      tally($sformatf("%s: scan_out, %0d mismatches in %0d cycles", name, out_errors[chain], out_checks[chain]),
            out_errors[chain]);
      tally($sformatf("%s: flip-flop states, %0d mismatches in %0d", name, flop_errors[chain], flop_checks[chain]),
            flop_errors[chain]);
      tally($sformatf("%s: held while the other clock shifts, %0d changes", name, held_errors[chain]),
            held_errors[chain]);
    end
    $display("scan_shift_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("scan shift failed");
    $finish;
  end

endmodule
