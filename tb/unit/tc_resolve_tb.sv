// Resolve and round unit bench
`timescale 1ns / 1ps

module tc_resolve_tb;

  localparam int SLOTS = 14;
  localparam int VALUE_BITS = SLOTS * 68;
  localparam int LINE_BITS = VALUE_BITS + 100 + 16 + 16 + 4 + 64 + 4;
  localparam int MAX_CASES = 65536;
  localparam int LATENCY = 4;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  acc_valid = 1'b0;
  logic [9:0]            acc_tag = '0;
  logic [VALUE_BITS-1:0] slot_value = '0;
  logic [SLOTS*7-1:0]    slot_limb = '0;
  logic [SLOTS-1:0]      slot_used = '0;
  logic [SLOTS-2:0]      slot_link = '0;
  logic                  special_nan = 1'b0;
  logic                  special_inf = 1'b0;
  logic                  special_sign = 1'b0;
  logic                  zero_negative = 1'b0;

  wire                   pack_valid;
  wire [9:0]             pack_tag;
  wire [54:0]            pack_window;
  wire [11:0]            pack_exponent;
  wire                   pack_sign;
  wire                   pack_sticky;
  wire                   pack_increment;
  wire                   pack_decrement;
  wire                   pack_zero;
  wire                   pack_infinity;
  wire                   pack_nan;
  wire                   result_valid;
  wire [63:0]            result;
  wire [9:0]             result_tag;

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

  always #0.625 clk = ~clk;

  logic [LINE_BITS-1:0] vectors [MAX_CASES];
  int     case_count = 0;
  int     checked = 0;
  int     failures = 0;
  int     failed_cases = 0;
  longint cycle = 0;
  longint sent_cycle [$];

  function automatic logic [63:0] expected_of(int index);
    return vectors[index][LINE_BITS-5 -: 64];
  endfunction

  // Count cycles and note every step taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && acc_valid)
      sent_cycle.push_back(cycle);
  end

  // Check every result against its vector
  int next_case = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown(result_valid)) begin
        failures++;
        $error("result_valid is unknown in cycle %0d", cycle);
      end else if (result_valid) begin
        if (sent_cycle.size() == 0) begin
          failures++;
          $error("result in cycle %0d with no step outstanding", cycle);
        end else begin
          automatic longint taken = sent_cycle.pop_front();
          automatic int errors_before = failures;
          if (cycle != taken + LATENCY) begin
            failures++;
            $error("case %0d: result in cycle %0d, %0d cycles after its step", next_case, cycle, cycle - taken);
          end
          if (result_tag !== next_case[9:0]) begin
            failures++;
            $error("case %0d: tag %0h, expected %0h", next_case, result_tag, next_case[9:0]);
          end
          if (result !== expected_of(next_case)) begin
            failures++;
            $error("case %0d: result %016h, expected %016h", next_case, result, expected_of(next_case));
          end
          if (failures != errors_before)
            failed_cases++;
          checked++;
          next_case++;
          if (checked % 1000 == 0)
            $display("tc_resolve_tb: %0d of %0d cases checked, %0d failures", checked, case_count, failures);
        end
      end
    end
  end

  // Drive one vector as a step
  task automatic drive(int index);
    logic [LINE_BITS-1:0] line = vectors[index];
    acc_valid = 1'b1;
    acc_tag = index[9:0];
    slot_value = line[0 +: VALUE_BITS];
    slot_limb = line[VALUE_BITS +: SLOTS*7];
    slot_used = line[VALUE_BITS+100 +: SLOTS];
    slot_link = line[VALUE_BITS+116 +: SLOTS-1];
    {zero_negative, special_sign, special_inf, special_nan} = line[VALUE_BITS+132 +: 4];
  endtask

  // Drive unknowns between steps, which no stage may take
  task automatic idle();
    acc_valid = 1'b0;
    acc_tag = 'x;
    slot_value = 'x;
    slot_limb = 'x;
    slot_used = 'x;
    slot_link = 'x;
    {zero_negative, special_sign, special_inf, special_nan} = 'x;
  endtask

  initial begin
    string vector_file;
    int gap_limit;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no vector file: give +vectors=FILE");
    end
    if (!$value$plusargs("gaps=%d", gap_limit))
      gap_limit = 3;
    $readmemh(vector_file, vectors);
    while (case_count < MAX_CASES && vectors[case_count][LINE_BITS-1 -: 4] === 4'ha)
      case_count++;
    if (case_count == 0)
      $fatal(1, "no vectors read from %s", vector_file);
    $display("tc_resolve_tb: %0d cases from %s", case_count, vector_file);

    // Hold reset, with the clock gates forced open
    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle();

    // Offer steps back to back and with random gaps
    for (int index = 0; index < case_count; index++) begin
      @(negedge clk);
      drive(index);
      repeat ($urandom_range(gap_limit, 0)) begin
        @(negedge clk);
        idle();
      end
    end
    @(negedge clk);
    idle();
    repeat (LATENCY + 2) @(negedge clk);

    // Count cases that never came back as failed
    if (checked != case_count) begin
      failures++;
      $error("%0d of %0d cases came back", checked, case_count);
    end
    $display("tc_resolve_tb: %0d passed, %0d failed", checked - failed_cases, failed_cases + case_count - checked);
    if (failures != 0)
      $fatal(1, "tc_resolve_tb: %0d failures", failures);
    $finish;
  end

endmodule
