ECO 2 bench: busy over every drain, a core reset on the first idle status, and the revision figure

Changed checks of revision 1: the revision register reads of the ring run
("revision register", "revision register after a write") and of the
revision test, and the ring model's register 3, all now expect 0x02.

--- a/tb/soapberry_tc_tb.sv
+++ b/tb/soapberry_tc_tb.sv
@@ -24,7 +24,7 @@
   localparam int REG_MODE = 1;
   localparam int REG_STATUS = 2;
   localparam int REG_REVISION = 3;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [7:0] BUSY = 8'h01;
   localparam logic [7:0] HELD = 8'h02;
   localparam logic [7:0] QUEUED = 8'h04;
@@ -75,8 +75,8 @@
     .scan_out(scan_out)
   );
 
-  // Five released runs go on with a test of ECO 1, because the sign-off
-  // takes twelve runs at most. Each of these tests also runs alone.
+  // Eight released runs go on with a test of ECO 1 or ECO 2, because the
+  // sign-off takes twelve runs at most. Each of these tests also runs alone.
   function automatic string follow_on(string name);
     case (name)
       "chain": return "clear";
@@ -84,6 +84,9 @@
       "core_reset": return "clear_reset";
       "stall": return "clear_pass";
       "ring": return "revision";
+      "numeric": return "busy_drain";
+      "lead": return "busy_last_beats";
+      "core_reset_short": return "busy_core_reset";
       default: return "";
     endcase
   endfunction
@@ -402,6 +405,7 @@
   longint result_beats_checked = 0;
   longint result_beats_taken = 0;
   longint result_done_cycle [$];
+  longint result_first_cycle [$];
   int res_ready_percent = 100;
   bit res_stall = 0;
   bit last_res_pending = 0;
@@ -425,6 +429,8 @@
                        slot_label[slot], line / 32, line % 32, result_beat, e,
                        data[64 * e +: 64], d_words[slot][line]));
     end
+    if (result_beat == 0)
+      result_first_cycle.push_back(cycle);
     result_beats_checked++;
     result_beat++;
     if (result_beat == BEATS) begin
@@ -1752,8 +1758,15 @@
 
   task automatic test_revision();
     logic [7:0] values [5] = '{8'h00, 8'hFE, 8'hFF, 8'h33, 8'h01};
+    logic [7:0] value;
     restart_core("before the revision checks");
 
+    // Print the revision for the sign-off's figure
+    ring_read(REG_REVISION, value);
+    $display("FIGURE revision %0d", value);
+    if (value !== REVISION)
+      fail($sformatf("revision figure: register 3 reads %h, expected %h", value, REVISION));
+
     // Reads, and writes that change nothing
     expect_register(REG_REVISION, REVISION, "revision register");
     foreach (values[n]) begin
@@ -1790,12 +1803,233 @@
     expect_register(REG_MODE, 8'h01, "mode after a read cut by a ring reset");
   endtask
 
+  // Busy over a drain
+  // The status word reaches the node up to six ring cycles behind the core,
+  // so a read counts for a drain only when it starts seven ring cycles or
+  // more after the drain's first beat was taken and comes back before its
+  // last beat is taken. The node samples the status between those two
+  // points, and every counted read must show busy.
+  localparam int DRAIN_READS_MIN = 4;
+  longint poll_start [$];
+  longint poll_end [$];
+  logic [7:0] poll_value [$];
+
+  function automatic longint status_lag_cycles();
+    return longint'($ceil(7.0 * ring_period / core_period));
+  endfunction
+
+  task automatic quiet_ports();
+    fill_gap_percent = 0;
+    fill_blocked_percent = 0;
+    fill_sel3_percent = 0;
+    res_stall = 0;
+    res_ready_percent = 100;
+  endtask
+
+  task automatic poll_status_until(longint matrices, longint limit, string what);
+    logic [7:0] value;
+    longint start;
+    longint read_start;
+    poll_start.delete();
+    poll_end.delete();
+    poll_value.delete();
+    start = cycle;
+    while (result_matrices < matrices) begin
+      read_start = cycle;
+      ring_read(REG_STATUS, value);
+      poll_start.push_back(read_start);
+      poll_end.push_back(cycle);
+      poll_value.push_back(value);
+      if (cycle - start > limit)
+        fatal($sformatf("%s: %0d of %0d result matrices after %0d cycles", what, result_matrices,
+                        matrices, limit));
+    end
+  endtask
+
+  task automatic expect_busy_in_drain(string what);
+    longint first;
+    longint last;
+    int counted;
+    int idle;
+    int first_idle;
+    first = result_first_cycle[result_first_cycle.size() - 1];
+    last = result_done_cycle[result_done_cycle.size() - 1];
+    counted = 0;
+    idle = 0;
+    first_idle = -1;
+    foreach (poll_value[n])
+      if (poll_start[n] >= first + status_lag_cycles() && poll_end[n] < last) begin
+        counted++;
+        if (poll_value[n][0] !== 1'b1) begin
+          idle++;
+          if (first_idle < 0)
+            first_idle = n;
+        end
+      end
+    note($sformatf("%s: beats taken from cycle %0d to %0d, %0d status reads counted, %0d without busy",
+                   what, first, last, counted, idle));
+    if (counted < DRAIN_READS_MIN)
+      fail($sformatf("%s: %0d status reads inside the drain, at least %0d needed", what, counted,
+                     DRAIN_READS_MIN));
+    else if (idle > 0)
+      fail($sformatf("%s: status reads %h from %0d cycles after the first beat, busy expected (%0d of %0d reads)",
+                     what, poll_value[first_idle], poll_start[first_idle] - first, idle, counted));
+  endtask
+
+  task automatic test_busy_drain();
+    longint results;
+    restart_core("before the drain checks");
+    quiet_ports();
+    load_pass(0, "numeric", 0);
+    load_pass(1, "numeric", 1);
+    results = result_matrices;
+
+    // Pass 0 with HOLD, then pass 1 without ACC, which drains D0 first
+    queue_pass_fills(0, 0);
+    queue_pass_fills(1, 1);
+    expect_slot.push_back(0);
+    expect_slot.push_back(1);
+    send_commands('{CMD_PASS | HOLD, CMD_PASS}, "pass with HOLD, then a pass without ACC");
+
+    // Slow the drain of the held D so that several reads fall inside it
+    wait_steps(STEPS_PER_PASS - 64, pass_limit(), "end of the pass with HOLD");
+    res_ready_percent = 25;
+    poll_status_until(results + 1, pass_limit(), "drain of the held D");
+    expect_busy_in_drain("drain of a held D ahead of a PASS with ACC = 0");
+
+    // Drain after the pass without HOLD
+    res_ready_percent = 100;
+    wait_steps(2 * STEPS_PER_PASS - 64, pass_limit(), "end of the pass without HOLD");
+    res_ready_percent = 25;
+    poll_status_until(results + 2, pass_limit(), "drain after the pass without HOLD");
+    expect_busy_in_drain("drain after a pass without HOLD");
+
+    // Busy falls once the last beat is taken
+    res_ready_percent = 100;
+    expect_settled_status(8'h20, "status after both drains");
+  endtask
+
+  // Reset on the first idle status
+  // The bench acts as the SM's driver, which reads the status in a loop and
+  // resets the core as soon as busy and queued both read 0, while the result
+  // port holds the last four beats of D and takes them one at a time.
+  localparam int HELD_BEATS = 4;
+  localparam int HOLD_RING_CYCLES = 40;
+
+  task automatic test_busy_last_beats();
+    longint base;
+    longint start;
+    longint taken;
+    longint beats_before;
+    int holds;
+    bit stop;
+    logic [7:0] value;
+    restart_core("before the held last beats");
+    quiet_ports();
+    load_pass(0, "random", 0);
+    base = result_beats_taken;
+    queue_pass_fills(0, 0);
+    expect_slot.push_back(0);
+    send_commands('{CMD_PASS}, "pass without HOLD");
+    wait_steps(STEPS_PER_PASS - 64, pass_limit(), "end of the pass");
+
+    stop = 0;
+    holds = 0;
+    fork
+      // Driver
+      begin
+        start = cycle;
+        while (!stop) begin
+          ring_read(REG_STATUS, value);
+          if (value[0] === 1'b0 && value[2] === 1'b0) begin
+            stop = 1;
+            taken = result_beats_taken - base;
+            note($sformatf("status %h with %0d beats of D taken, core reset", value, taken));
+            if (taken != BEATS)
+              fail($sformatf("busy and queued read 0 (status %h) with %0d of %0d beats of D taken",
+                             value, taken, BEATS));
+            else if (holds != HELD_BEATS)
+              fail($sformatf("busy and queued read 0 after %0d of %0d held beats", holds, HELD_BEATS));
+            begin_core_reset("on the first status with busy and queued 0");
+            end_core_reset(4);
+          end
+          else if (cycle - start > PASS_ALLOWANCE) begin
+            stop = 1;
+            fail($sformatf("busy or queued still set %0d cycles after the pass end (status %h)",
+                           PASS_ALLOWANCE, value));
+          end
+        end
+      end
+
+      // Shared memory: hold the last four beats, then take them one by one
+      begin
+        while (!stop && result_beats_taken - base < BEATS - HELD_BEATS)
+          core_tick();
+        res_stall = 1;
+        if (!stop)
+          note($sformatf("result port held with %0d beats of D left", HELD_BEATS));
+        while (!stop && holds < HELD_BEATS) begin
+          for (int n = 0; n < HOLD_RING_CYCLES && !stop; n++)
+            ring_tick();
+          if (!stop) begin
+            beats_before = result_beats_taken;
+            res_stall = 0;
+            while (!stop && result_beats_taken == beats_before)
+              core_tick();
+            res_stall = 1;
+            holds++;
+            if (!stop)
+              note($sformatf("beat %0d taken after %0d ring cycles held", result_beats_taken - base - 1,
+                             HOLD_RING_CYCLES));
+          end
+        end
+      end
+    join
+    res_stall = 0;
+    expect_settled_status(8'h00, "status after the core reset on busy = 0");
+  endtask
+
+  // Core reset in mid-drain
+  // The reset clears the accumulator state and the result port, so busy must
+  // read 1 while the port is held and 0 after the reset. The second reset
+  // comes when every read is done and only the port's three beats are left.
+  task automatic test_busy_core_reset();
+    int stops [2] = '{100, BEATS - 3};
+    longint base;
+    restart_core("before the core resets in mid-drain");
+    quiet_ports();
+    foreach (stops[n]) begin
+      load_pass(0, "workload", n);
+      base = result_beats_taken;
+      queue_pass_fills(0, 0);
+      expect_slot.push_back(0);
+      send_commands('{CMD_PASS}, "pass without HOLD");
+      wait_steps(STEPS_PER_PASS, pass_limit(), "last step of the pass");
+      wait_result_beats(base + stops[n], PASS_ALLOWANCE, $sformatf("result beat %0d", stops[n]));
+      res_stall = 1;
+      core_tick(8);
+      expect_settled_status(8'h10 | BUSY, $sformatf("result port held after beat %0d", stops[n]));
+
+      // Reset with the port held
+      begin_core_reset($sformatf("with the result port held after beat %0d", stops[n]));
+      ring_tick(4);
+      expect_register(REG_STATUS, 8'h00, "status in a core reset in mid-drain");
+      end_core_reset(4);
+      res_stall = 0;
+      expect_settled_status(8'h00, $sformatf("status after a core reset at beat %0d", stops[n]));
+      if (result_beats_taken != base + stops[n])
+        fail($sformatf("%0d result beats taken after a core reset in mid-drain",
+                       result_beats_taken - base - stops[n]));
+    end
+  endtask
+
   // Watchdog, counted in steps. Until the capability register has given the
   // interval, the allowance alone applies.
   function automatic longint run_steps(string name);
     case (name)
       "workload": return 4 * STEPS_PER_PASS;
       "chain", "clear_pass": return 3 * STEPS_PER_PASS;
+      "busy_drain", "busy_core_reset": return 2 * STEPS_PER_PASS;
       "core_reset": return 2 * STEPS_PER_PASS + 1000;
       "numeric", "random", "lead", "stall": return 2 * STEPS_PER_PASS;
       default: return STEPS_PER_PASS;
@@ -1824,7 +2058,8 @@
   // Main sequence
   string tests [$] = '{"workload", "numeric", "random", "lead", "stall", "chain", "core_reset",
                        "core_reset_short", "ring_reset", "ring", "run_change", "test_mode", "ring_reset_drop"};
-  string eco_tests [$] = '{"clear", "clear_order", "clear_reset", "clear_pass", "revision"};
+  string eco_tests [$] = '{"clear", "clear_order", "clear_reset", "clear_pass", "revision",
+                           "busy_drain", "busy_last_beats", "busy_core_reset"};
   bit bench_ready = 0;
   bit then_ready = 0;
   bit then_done = 0;
@@ -2043,6 +2278,45 @@
       if (alone)
         end_test();
       else
+        then_done = 1;
+    end
+  end
+
+  initial begin
+    bit mine;
+    bit alone;
+    wait_for_turn("busy_drain", mine, alone);
+    if (mine) begin
+      test_busy_drain();
+      if (alone)
+        end_test();
+      else
+        then_done = 1;
+    end
+  end
+
+  initial begin
+    bit mine;
+    bit alone;
+    wait_for_turn("busy_last_beats", mine, alone);
+    if (mine) begin
+      test_busy_last_beats();
+      if (alone)
+        end_test();
+      else
+        then_done = 1;
+    end
+  end
+
+  initial begin
+    bit mine;
+    bit alone;
+    wait_for_turn("busy_core_reset", mine, alone);
+    if (mine) begin
+      test_busy_core_reset();
+      if (alone)
+        end_test();
+      else
         then_done = 1;
     end
   end
