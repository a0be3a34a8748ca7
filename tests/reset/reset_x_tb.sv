// Reset from unknown state
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 0.317;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_CYCLES_AFTER = 24;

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
  logic res_ready = 1'b1;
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

  // Clocks
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Outputs under check
  // scan_out is left out: it shows the last flip-flop of each chain, a data
  // register in most chains, and is read only in the shift mode.
  typedef enum int {FILL_READY, CMD_READY, RES_VALID, RING_OUT, ITEMS} item_t;
  string item_name [ITEMS] = '{"fill_ready", "cmd_ready", "res_valid", "ring_out"};
  int item_width [ITEMS] = '{3, 1, 1, 8};
  int samples [ITEMS];
  int unknowns [ITEMS];
  real first_unknown [ITEMS];
  string last_unknown [ITEMS];
  // Both resets act at the third rising edge after their pins fall, so
  // checking starts there. An earlier start is a bad input for the check.
  int check_from = 3;
  int core_edges = 0;
  int ring_edges = 0;
  int passed = 0;
  int failed = 0;

  // Count a sample and report the first unknown one
  function automatic void sample(item_t item, logic [15:0] value);
    samples[item]++;
    if ($isunknown(value)) begin
      last_unknown[item] = $sformatf("%b", value).substr(16 - item_width[item], 15);
      if (unknowns[item] == 0) begin
        first_unknown[item] = $realtime;
        $display("reset_x_tb: %s is %s at %0.3f ns", item_name[item], last_unknown[item], $realtime);
      end
      unknowns[item]++;
    end
  endfunction

  // Count rising edges from the start, where both resets fall
  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Sample at falling edges, half a period after the register edge
  always @(negedge core_clk) begin
    if (core_edges >= check_from) begin
      sample(FILL_READY, 16'(fill_ready));
      sample(CMD_READY, 16'(cmd_ready));
      sample(RES_VALID, 16'(res_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= check_from) begin
      sample(RING_OUT, 16'(ring_out));
    end
  end

  initial begin
    void'($value$plusargs("check_from=%d", check_from));
    $display("reset_x_tb: resets held for %0d core and %0d ring cycles, outputs checked from rising edge %0d",
             CORE_RESET_CYCLES, RING_RESET_CYCLES, check_from);

    // Release each reset after its own cycle count
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD_NS / 4);
        core_rst_n = 1'b1;
        $display("reset_x_tb: core_rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD_NS / 4);
        ring_rst_n = 1'b1;
        $display("reset_x_tb: ring_rst_n released at %0.3f ns", $realtime);
      end
    join

    // Run on after both resets end
    repeat (RING_CYCLES_AFTER) @(posedge ring_clk);
    @(negedge ring_clk);
    #(CORE_PERIOD_NS / 4);

    for (int item = 0; item < ITEMS; item++) begin
      automatic bit ok = samples[item] > 0 && unknowns[item] == 0;
      if (ok) passed++;
      else failed++;
      if (unknowns[item] > 0)
        $display("FAIL  %s: %0d of %0d samples unknown, the first at %0.3f ns, the last %s", item_name[item],
                 unknowns[item], samples[item], first_unknown[item], last_unknown[item]);
      else
        $display("%s  %s: %0d samples, none unknown", ok ? "PASS" : "FAIL", item_name[item], samples[item]);
    end
    $display("reset_x_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("unknown outputs after reset");
    $finish;
  end

endmodule
