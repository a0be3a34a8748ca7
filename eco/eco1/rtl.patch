ECO 1 RTL: CLEAR clears the status error bit, and register 3 reads the revision

--- a/rtl/tc_sequencer.v
+++ b/rtl/tc_sequencer.v
@@ -72,6 +72,7 @@
     // pass with HOLD ends. A non-ACC pass that finds a held D drains it
     // first and stays at the head until its C is loaded.
     wire head_unknown = head_valid & ~head_pass & ~head_nop;
+    wire head_clear = head_valid & head_nop & head_acc;
     wire head_run = head_valid & head_pass;
     wire acc_will_hold = (acc_state == ACC_HELD) | ((acc_state == ACC_RUNNING) & pass_hold);
     wire drop_acc = head_run & head_acc & ~acc_will_hold;
@@ -222,6 +223,9 @@
     assign step_j = step_index[4:0];
 
     // Build the status word
+    // Only the command at the head sets or clears the error bit, so the
+    // bit follows command order. An ACC drop is decided while its PASS is
+    // at the head, never after it has left the queue.
     always @(posedge clk) begin
         if (rst) begin
             error <= 1'b0;
@@ -230,6 +234,8 @@
         end else begin
             if (head_unknown | drop_acc) begin
                 error <= 1'b1;
+            end else if (head_clear) begin
+                error <= 1'b0;
             end
             if (pass_end) begin
                 passes_done <= passes_done + 4'd1;
--- a/rtl/tc_ring.v
+++ b/rtl/tc_ring.v
@@ -14,6 +14,7 @@
     localparam [1:0] CAPABILITY = 2'd0;
     localparam [1:0] MODE = 2'd1;
     localparam [1:0] STATUS = 2'd2;
+    localparam [7:0] REVISION = 8'h01;
 
     reg  [7:0] in_byte;
     reg  [7:0] out_byte;
@@ -43,7 +44,7 @@
             CAPABILITY: read_value = MULTS;
             MODE: read_value = {7'd0, run};
             STATUS: read_value = status;
-            default: read_value = 8'h00;
+            default: read_value = REVISION;
         endcase
     end
 
