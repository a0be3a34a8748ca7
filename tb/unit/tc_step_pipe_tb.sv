// Step datapath unit testbench

`timescale 1ns / 1ps

module tc_step_pipe_tb #(
  parameter MULTS = 16
);

  // Derive the step timing from the multiplier count
  // The last product enters the multipliers STEP_CYCLES - 1 cycles after the
  // step and reaches the slots six cycles later. Resolve and round add four.
  localparam STEP_CYCLES  = 64 / MULTS;
  localparam SLOT_LATENCY = STEP_CYCLES + 5;
  localparam LATENCY      = SLOT_LATENCY + 4;
  localparam MAX_STEPS    = 8192;
  localparam WIDE         = 4352;
  localparam SHOWN        = 10;

  reg        clk = 1'b0;
  reg        rst = 1'b1;
  reg        scan_en = 1'b0;
  reg        step_valid = 1'b0;
  reg [63:0] a0 = 64'd0;
  reg [63:0] a1 = 64'd0;
  reg [63:0] a2 = 64'd0;
  reg [63:0] a3 = 64'd0;
  reg [63:0] b0 = 64'd0;
  reg [63:0] b1 = 64'd0;
  reg [63:0] b2 = 64'd0;
  reg [63:0] b3 = 64'd0;
  reg [63:0] c = 64'd0;
  reg [9:0]  step_tag = 10'd0;

  wire        result_valid;
  wire [63:0] result;
  wire [9:0]  result_tag;

  // Stop at a multiplier count without a known step timing
  generate
    if (MULTS != 16 && MULTS != 32) begin : unsupported_mults
      $fatal(1, "MULTS = %0d: the testbench knows the step timing at 16 and 32 multipliers only", MULTS);
    end
  endgenerate

  tc_step_pipe #(
    .MULTS (MULTS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .step_valid   (step_valid),
    .a0           (a0),
    .a1           (a1),
    .a2           (a2),
    .a3           (a3),
    .b0           (b0),
    .b1           (b1),
    .b2           (b2),
    .b3           (b3),
    .c            (c),
    .step_tag     (step_tag),
    .result_valid (result_valid),
    .result       (result),
    .result_tag   (result_tag)
  );

  always #0.625 clk = ~clk;

  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Expected values of every step
  reg [63:0]     expected [0:MAX_STEPS-1];
  reg [WIDE-1:0] exact    [0:MAX_STEPS-1];
  integer        issued   [0:MAX_STEPS-1];
  reg            faulty   [0:MAX_STEPS-1];
  reg            dropped  [0:MAX_STEPS-1];

  integer steps = 0;
  integer next_result = 0;
  integer next_slot = 0;
  integer slot_checks = 0;
  integer result_checks = 0;
  integer stray = 0;
  integer shown = 0;
  integer passed;
  integer failed;
  integer lost;
  integer index;
  integer trial;

  task report;
    input integer step;
    input [8*40-1:0] what;
    begin
      if (step >= 0)
        faulty[step] = 1'b1;
      else
        stray = stray + 1;
      if (shown < SHOWN)
        $display("FAIL cycle %0d step %0d: %0s", cycle, step, what);
      shown = shown + 1;
    end
  endtask

  // Add the slots at their limb weights
  function [WIDE-1:0] slot_sum;
    input [951:0] value;
    input [97:0]  limb;
    input [13:0]  used;
    reg   [WIDE-1:0] total;
    reg   [WIDE-1:0] term;
    integer          slot;
    begin
      total = {WIDE{1'b0}};
      for (slot = 0; slot < 14; slot = slot + 1)
        if (used[slot]) begin
          term = {{(WIDE-68){value[68*slot+67]}}, value[68*slot +: 68]};
          total = total + (term << (64 * limb[7*slot +: 7]));
        end
      slot_sum = total;
    end
  endfunction

  // Check the ordering of slots and runs
  function slot_order_bad;
    input [97:0] limb;
    input [13:0] used;
    input [12:0] link;
    integer slot;
    begin
      slot_order_bad = 1'b0;
      for (slot = 0; slot < 14; slot = slot + 1)
        if (!used[slot] && limb[7*slot +: 7] != 7'd0)
          slot_order_bad = 1'b1;
      for (slot = 0; slot < 13; slot = slot + 1) begin
        if (used[slot + 1] && !used[slot])
          slot_order_bad = 1'b1;
        if (used[slot + 1] && limb[7*slot + 7 +: 7] >= limb[7*slot +: 7])
          slot_order_bad = 1'b1;
        if (link[slot] != (used[slot + 1] && limb[7*slot + 7 +: 7] + 7'd1 == limb[7*slot +: 7]))
          slot_order_bad = 1'b1;
      end
    end
  endfunction

  // Check the slot file and the result at their latencies
  always @(negedge clk) begin
    if (!rst) begin
      if (dut.acc_valid === 1'b1) begin
        if (next_slot >= steps) begin
          report(-1, "slot file without a step");
        end else begin
          if (cycle != issued[next_slot] + SLOT_LATENCY)
            report(next_slot, "slot file at the wrong cycle");
          if (dut.acc_tag !== next_slot[9:0])
            report(next_slot, "slot file tag");
          if (slot_sum(dut.slot_value, dut.slot_limb, dut.slot_used) !== exact[next_slot])
            report(next_slot, "slot file sum");
          if (slot_order_bad(dut.slot_limb, dut.slot_used, dut.slot_link))
            report(next_slot, "slot order or links");
          next_slot = next_slot + 1;
          slot_checks = slot_checks + 1;
        end
      end else if (dut.acc_valid !== 1'b0) begin
        report(-1, "slot file valid unknown");
      end

      if (result_valid === 1'b1) begin
        if (next_result >= steps) begin
          report(-1, "result without a step");
        end else begin
          if (cycle != issued[next_result] + LATENCY)
            report(next_result, "result at the wrong cycle");
          if (result_tag !== next_result[9:0])
            report(next_result, "result tag");
          if (result !== expected[next_result]) begin
            report(next_result, "result value");
            if (shown <= SHOWN)
              $display("     got %016h expected %016h", result, expected[next_result]);
          end
          next_result = next_result + 1;
          result_checks = result_checks + 1;
        end
      end else if (result_valid !== 1'b0) begin
        report(-1, "result valid unknown");
      end
    end
  end

  // Drive one step from the vector file
  reg [8*512-1:0] path;
  reg [7:0]       gap;
  reg [63:0]      word [0:9];
  reg [WIDE-1:0]  sum;
  reg             finished;
  integer         file;
  integer         fields;

  task issue;
    begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", gap, word[0], word[1], word[2], word[3],
                       word[4], word[5], word[6], word[7], word[8], word[9], sum);
      finished = fields != 12 || steps >= MAX_STEPS;
      if (!finished) begin
        c = word[0];
        a0 = word[1];
        a1 = word[2];
        a2 = word[3];
        a3 = word[4];
        b0 = word[5];
        b1 = word[6];
        b2 = word[7];
        b3 = word[8];
        expected[steps] = word[9];
        exact[steps] = sum;
        issued[steps] = cycle;
        faulty[steps] = 1'b0;
        dropped[steps] = 1'b0;
        step_tag = steps[9:0];
        step_valid = 1'b1;
        steps = steps + 1;
        @(negedge clk);
        step_valid = 1'b0;
        repeat (STEP_CYCLES - 1) @(negedge clk);

        // Drive the operands unknown once their hold time is over
        // A stage that reads them too late then puts X into the slot file or
        // the result, where operands held over the gap would hide it.
        if (gap != 8'd0) begin
          {c, a0, a1, a2, a3, b0, b1, b2, b3} = {9{64'bx}};
          step_tag = 10'bx;
          repeat (gap) @(negedge clk);
        end
        if (steps % 1000 == 0)
          $display("%0d steps issued, %0d results checked", steps, result_checks);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %0s", path);
      $fatal(1);
    end

    $display("MULTS = %0d: a step every %0d cycles, slot file after %0d and result after %0d", MULTS, STEP_CYCLES,
             SLOT_LATENCY, LATENCY);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Run every vector
    finished = 1'b0;
    while (!finished)
      issue;
    repeat (LATENCY + 4) @(negedge clk);
    $display("%0d steps issued, %0d results checked", steps, result_checks);

    // Reset with steps in flight, then run again
    // Every step still in flight is dropped, and no result may appear for it.
    $display("resetting with steps in flight");
    fields = $fseek(file, 0, 0);
    for (trial = 0; trial < 16; trial = trial + 1) begin
      repeat (3)
        issue;
      repeat (trial) @(negedge clk);
      rst = 1'b1;
      for (index = next_result; index < steps; index = index + 1)
        dropped[index] = 1'b1;
      next_result = steps;
      next_slot = steps;
      repeat (2) @(negedge clk);
      rst = 1'b0;
    end
    repeat (40)
      issue;
    repeat (LATENCY + 4) @(negedge clk);
    $fclose(file);

    if (steps == 0)
      report(-1, "no vectors read");
    if (next_slot != steps)
      report(-1, "slot files missing");
    if (next_result != steps)
      report(-1, "results missing");

    passed = 0;
    failed = stray;
    lost = 0;
    for (index = 0; index < steps; index = index + 1)
      if (faulty[index])
        failed = failed + 1;
      else if (dropped[index])
        lost = lost + 1;
      else if (index >= next_result)
        failed = failed + 1;
      else
        passed = passed + 1;
    $display("%0d steps, %0d dropped by reset, %0d slot files and %0d results checked", steps, lost, slot_checks, result_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
