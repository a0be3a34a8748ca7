ECO 2 RTL: busy covers the drain until its last beat is taken, and register 3 reads 0x02

--- a/rtl/soapberry_tc.v
+++ b/rtl/soapberry_tc.v
@@ -73,6 +73,7 @@
     wire         drain_read;
     wire [7:0]   drain_beat;
     wire [8:0]   drain_count;
+    wire         drain_pending;
     wire [255:0] drain_data;
 
     wire         step_valid;
@@ -184,6 +185,7 @@
         .drain_read(drain_read),
         .drain_beat(drain_beat),
         .drain_count(drain_count),
+        .drain_pending(drain_pending),
         .drain_data(drain_data)
     );
 
@@ -210,6 +212,7 @@
         .b_free(b_free),
         .c_limit(c_limit),
         .drain_count(drain_count),
+        .drain_pending(drain_pending),
         .drain_start(drain_start),
         .step_read(step_read),
         .step_buffer(step_buffer),
--- a/rtl/tc_result_port.v
+++ b/rtl/tc_result_port.v
@@ -11,6 +11,7 @@
     output         drain_read,
     output [7:0]   drain_beat,
     output [8:0]   drain_count,
+    output         drain_pending,
     input  [255:0] drain_data
 );
 
@@ -76,6 +77,9 @@
     assign drain_beat = beat_q;
     assign drain_count = issued;
 
+    // Flag beats read but not yet taken
+    assign drain_pending = (in_flight != 2'd0);
+
     // Load the output register from the skid buffer or the banks
     wire out_free = ~out_valid | take;
     wire skid_empty = (skid_count == 2'd0);
--- a/rtl/tc_ring.v
+++ b/rtl/tc_ring.v
@@ -14,7 +14,7 @@
     localparam [1:0] CAPABILITY = 2'd0;
     localparam [1:0] MODE = 2'd1;
     localparam [1:0] STATUS = 2'd2;
-    localparam [7:0] REVISION = 8'h01;
+    localparam [7:0] REVISION = 8'h02;
 
     reg  [7:0] in_byte;
     reg  [7:0] out_byte;
--- a/rtl/tc_sequencer.v
+++ b/rtl/tc_sequencer.v
@@ -22,6 +22,7 @@
     output [1:0] b_free,
     output [8:0] c_limit,
     input  [8:0] drain_count,
+    input        drain_pending,
     output       drain_start,
     output       step_read,
     output       step_buffer,
@@ -222,6 +223,11 @@
     assign step_i = step_index[9:5];
     assign step_j = step_index[4:0];
 
+    // Hold busy until the last beat of a drain is taken
+    // The result port still holds up to three beats of D once the drain
+    // reads are done, so busy stays set until the port has taken them.
+    wire busy = (acc_state == ACC_RUNNING) | (acc_state == ACC_DRAINING) | drain_pending;
+
     // Build the status word
     // Only the command at the head sets or clears the error bit, so the
     // bit follows command order. An ACC drop is decided while its PASS is
@@ -240,7 +246,7 @@
             if (pass_end) begin
                 passes_done <= passes_done + 4'd1;
             end
-            status_q <= {passes_done, error, queued, acc_state == ACC_HELD, acc_state == ACC_RUNNING};
+            status_q <= {passes_done, error, queued, acc_state == ACC_HELD, busy};
         end
     end
 
