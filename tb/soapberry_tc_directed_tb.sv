// Soapberry-TC directed testbench
`timescale 1ns / 1ps

module soapberry_tc_directed_tb;

  import tc_bench_pkg::*;

  localparam int BEATS = 256;
  localparam int WORDS = 1024;
  localparam int MATRIX_A = 0;
  localparam int MATRIX_B = 1;
  localparam int MATRIX_C = 2;
  localparam logic [31:0] CMD_PASS = 32'h1000_0000;
  localparam logic [31:0] ACC = 32'h1;
  localparam logic [31:0] HOLD = 32'h2;
  localparam int WATCHDOG_ALLOWANCE = 12000;

  // Pass timing, in core cycles
  // A pass reads its first operands 4 cycles after the edge that takes its
  // command and ends at the edge that writes its last step, one step latency
  // after that step's read. A chained ACC pass then reads 3 cycles after the
  // end, and a drain takes its first beat 3 cycles after it.
  localparam int START_DELAY = 4;
  localparam int CHAIN_DELAY = 3;
  localparam int DRAIN_DELAY = 3;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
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
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in = 8'h00;
  wire [7:0] ring_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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

  // Settings
  string test_name = "low_slot";
  string cases_dir = "tests/cases";
  real core_period = 1.25;
  real ring_period = 5.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", core_period));
  end

  // Clocks
  initial begin
    #(0.001);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.317);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  task automatic finish_run();
    note($sformatf("%0d result beats checked", beats_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endtask

  task automatic fatal(string reason);
    fail(reason);
    finish_run();
  endtask

  task automatic core_tick(int count = 1);
    repeat (count) @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  // Case files
  logic [63:0] a_words [2][WORDS];
  logic [63:0] b_words [2][WORDS];
  logic [63:0] c_words [WORDS];
  logic [63:0] d_words [WORDS];

  task automatic read_matrix(string path, output logic [63:0] words [WORDS]);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("cannot open %s", path));
    $fclose(handle);

    // Mark every word, so that a short file shows
    for (int n = 0; n < WORDS; n++)
      words[n] = 64'h7FF4_DEAD_BEEF_0BAD;
    $readmemh(path, words);
    for (int n = 0; n < WORDS; n++)
      if ($isunknown(words[n]) || words[n] == 64'h7FF4_DEAD_BEEF_0BAD)
        fatal($sformatf("%s has no word %0d", path, n));
  endtask

  // Fill port, one matrix after another in queue order
  int fill_matrix [$];
  int fill_pass [$];
  int fill_beat = 0;
  longint last_fill_cycle = -1;

  function automatic logic [255:0] fill_word(int matrix, int pass, int beat);
    logic [255:0] word;
    for (int e = 0; e < 4; e++)
      case (matrix)
        MATRIX_A: word[64 * e +: 64] = a_words[pass][4 * beat + e];
        MATRIX_B: word[64 * e +: 64] = b_words[pass][32 * (4 * (beat / 32) + e) + beat % 32];
        default: word[64 * e +: 64] = c_words[4 * beat + e];
      endcase
    return word;
  endfunction

  always @(negedge core_clk) begin
    if (fill_matrix.size() > 0 && armed) begin
      fill_valid = 1'b1;
      fill_sel = fill_matrix[0][1:0];
      fill_data = fill_word(fill_matrix[0], fill_pass[0], fill_beat);
    end
    else begin
      fill_valid = 1'b0;
      fill_sel = 2'd3;
      fill_data = '0;
    end
  end

  // Commands
  logic [31:0] cmd_list [$];
  longint cmd_cycle [$];

  always @(negedge core_clk) begin
    cmd_valid = cmd_list.size() > 0;
    cmd_data = (cmd_list.size() > 0) ? cmd_list[0] : 32'h0;
  end

  // Core monitor
  int core_low_edges = 0;
  int result_beat = 0;
  longint beats_checked = 0;
  longint first_beat_cycle = -1;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_low_edges++;
    if (core_low_edges == 3)
      armed = 1;

    if (armed) begin
      if ($isunknown(fill_ready) || $isunknown(cmd_ready) || $isunknown(res_valid))
        fail($sformatf("unknown control output: fill_ready %b cmd_ready %b res_valid %b",
                       fill_ready, cmd_ready, res_valid));

      // Fill beats
      if (fill_valid && fill_sel != 2'd3 && fill_ready[fill_sel] === 1'b1) begin
        fill_beat++;
        if (fill_beat == BEATS) begin
          note($sformatf("matrix %0d of pass %0d filled", fill_matrix[0], fill_pass[0]));
          void'(fill_matrix.pop_front());
          void'(fill_pass.pop_front());
          fill_beat = 0;
          last_fill_cycle = cycle;
        end
      end

      // Commands
      if (cmd_valid && cmd_ready === 1'b1) begin
        note($sformatf("command %h taken", cmd_data));
        cmd_cycle.push_back(cycle);
        void'(cmd_list.pop_front());
      end

      // Result beats against the model
      if (res_valid === 1'b1 && res_ready) begin
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        if (result_beat == BEATS)
          fail("result beat after the whole D");
        else begin
          for (int e = 0; e < 4; e++)
            if (res_data[64 * e +: 64] !== d_words[4 * result_beat + e])
              fail($sformatf("d[%0d][%0d] is %h, expected %h", result_beat / 8, 4 * (result_beat % 8) + e,
                             res_data[64 * e +: 64], d_words[4 * result_beat + e]));
          beats_checked++;
          result_beat++;
        end
      end
    end
  end

  always @(negedge core_clk)
    end_edge();

  // Register ring, reads only
  logic [7:0] ring_tx [$];
  logic [7:0] ring_rx [$];
  bit ring_collecting = 0;

  always @(negedge ring_clk)
    ring_in = (ring_tx.size() > 0) ? ring_tx.pop_front() : 8'h00;

  always @(posedge ring_clk)
    if (ring_rst_n === 1'b1 && !$isunknown(ring_out)) begin
      if (ring_out[7]) begin
        ring_rx.delete();
        ring_collecting = 1;
      end
      if (ring_collecting && ring_out != 8'h00)
        ring_rx.push_back(ring_out);
      if (ring_rx.size() == 3)
        ring_collecting = 0;
    end

  task automatic ring_read(int register, output logic [7:0] value);
    ring_rx.delete();
    ring_collecting = 0;
    ring_tx.push_back({5'b10000, 1'b0, register[1:0]});
    ring_tx.push_back(8'h40);
    ring_tx.push_back(8'h40);
    for (int n = 0; n < 12 && !(ring_rx.size() == 3 && !ring_collecting); n++)
      @(negedge ring_clk);
    if (ring_rx.size() != 3)
      fatal($sformatf("no reply to a read of register %0d", register));
    value = {ring_rx[1][3:0], ring_rx[2][3:0]};
  endtask

  // Documented step latency at the memory pins
  function automatic int step_latency(int multipliers);
    return (multipliers == 32) ? 13 : 15;
  endfunction

  int multipliers = 0;

  task automatic start_up();
    logic [7:0] capability;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_tick(4);
    res_ready = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_read(0, capability);
    if ($isunknown(capability) || !(capability == 16 || capability == 32))
      fatal($sformatf("capability register reads %h", capability));
    multipliers = capability;
    step_interval = SLICE_PRODUCTS_PER_STEP / multipliers;
    pass_length = STEPS_PER_PASS * step_interval;
    note($sformatf("%0d multipliers, step interval %0d, %0d cycles of steps a pass",
                   multipliers, step_interval, pass_length));
  endtask

  // Waits with limits
  task automatic wait_fills(longint limit);
    longint start;
    start = cycle;
    while (fill_matrix.size() > 0) begin
      core_tick();
      if (cycle - start > limit)
        fatal($sformatf("%0d matrices not filled after %0d cycles", fill_matrix.size(), limit));
    end
  endtask

  task automatic wait_drain(longint limit);
    longint start;
    start = cycle;
    while (result_beat < BEATS) begin
      core_tick();
      if (cycle - start > limit)
        fatal($sformatf("%0d of %0d result beats after %0d cycles", result_beat, BEATS, limit));
    end
    core_tick(20);
  endtask

  task automatic expect_cycle(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s at cycle %0d, expected %0d (%0d off)", what, seen, expected, seen - expected));
    else
      note($sformatf("%s at cycle %0d as expected", what, seen));
  endtask

  // Last step read of a pass, and the end of the pass at its write
  function automatic longint pass_end_cycle(longint first_read);
    return first_read + pass_length - step_interval + step_latency(multipliers);
  endfunction

  task automatic check_steps(int passes);
    if (step_reads != passes * STEPS_PER_PASS || step_writes != passes * STEPS_PER_PASS)
      fail($sformatf("%0d step reads and %0d step writes for %0d passes", step_reads, step_writes, passes));
    if (max_step_latency != step_latency(multipliers))
      fail($sformatf("step latency %0d cycles, expected %0d", max_step_latency, step_latency(multipliers)));
  endtask

  // One pass from C whose rounding depends on the lowest slot
  task automatic test_low_slot();
    longint first_read;
    read_matrix({cases_dir, "/low_slot/p0_a.hex"}, a_words[0]);
    read_matrix({cases_dir, "/low_slot/p0_b.hex"}, b_words[0]);
    read_matrix({cases_dir, "/low_slot/p0_c.hex"}, c_words);
    read_matrix({cases_dir, "/low_slot/p0_d.hex"}, d_words);
    fill_matrix = '{MATRIX_A, MATRIX_B, MATRIX_C};
    fill_pass = '{0, 0, 0};
    wait_fills(2000);

    core_tick(10);
    cmd_list.push_back(CMD_PASS);
    wait_drain(pass_length + 2000);
    check_steps(1);
    first_read = cmd_cycle[0] + START_DELAY;
    expect_cycle("first step read", pass_first_read[0], first_read);
    expect_cycle("first result beat", first_beat_cycle, pass_end_cycle(first_read) + DRAIN_DELAY);
  endtask

  // A pass with HOLD, then an ACC pass that chains and drains
  task automatic test_timing();
    longint first_read;
    read_matrix({cases_dir, "/chain/p0_a.hex"}, a_words[0]);
    read_matrix({cases_dir, "/chain/p0_b.hex"}, b_words[0]);
    read_matrix({cases_dir, "/chain/p0_c.hex"}, c_words);
    read_matrix({cases_dir, "/chain/p1_a.hex"}, a_words[1]);
    read_matrix({cases_dir, "/chain/p1_b.hex"}, b_words[1]);
    read_matrix({cases_dir, "/chain/p1_d.hex"}, d_words);
    fill_matrix = '{MATRIX_A, MATRIX_B, MATRIX_C, MATRIX_A, MATRIX_B};
    fill_pass = '{0, 0, 0, 1, 1};
    wait_fills(3000);

    // Offer the commands in the cycle after the last fill beat
    cmd_list.push_back(CMD_PASS | HOLD);
    cmd_list.push_back(CMD_PASS | ACC);
    wait_drain(2 * pass_length + 2000);
    check_steps(2);
    if (cmd_cycle.size() != 2 || pass_first_read.size() != 2)
      fatal("commands or passes missing");
    first_read = last_fill_cycle + 1 + START_DELAY;
    expect_cycle("command of pass 0", cmd_cycle[0], last_fill_cycle + 1);
    expect_cycle("pass 0 first step read", pass_first_read[0], first_read);
    first_read = pass_end_cycle(first_read) + CHAIN_DELAY;
    expect_cycle("chained pass 1 first step read", pass_first_read[1], first_read);
    expect_cycle("first result beat", first_beat_cycle, pass_end_cycle(first_read) + DRAIN_DELAY);
  endtask

  // Watchdog
  initial begin
    longint limit;
    #(0.002);
    limit = WATCHDOG_ALLOWANCE;
    while (cycle < limit) begin
      core_tick(1000);
      limit = 2 * pass_length + WATCHDOG_ALLOWANCE;
    end
    fatal($sformatf("watchdog: %s still running after %0d cycles", test_name, limit));
  end

  // Main sequence
  initial begin
    #(0.002);
    note("start");
    if (test_name != "low_slot" && test_name != "timing")
      fatal($sformatf("unknown test %s", test_name));
    start_up();
    if (test_name == "low_slot")
      test_low_slot();
    else
      test_timing();
    finish_run();
  end

endmodule
