--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -63,6 +63,29 @@
 
     wire write = access & access_write;
 
+    // SATURATION (release 2.3)
+    // DROP_COUNT, MISS_COUNT and REJECT_COUNT stop at 0xFFFF: an event that
+    // finds its counter full does not open the counter's clock gate, and
+    // sets the sticky flag STATUS[5] instead. BURST_COUNT keeps wrapping.
+    // The counters keep the event as their load condition, so the gate alone
+    // holds a full counter, as in the metal-only change of release 2.2's
+    // netlist, whose incrementers add the event.
+    reg [15:0] burst_count;
+    reg [15:0] drop_count;
+    reg [15:0] miss_count;
+    reg [15:0] reject_count;
+    reg        collision_seen;
+    reg        count_saturated;
+
+    wire drop_full = &drop_count;
+    wire miss_full = &miss_count;
+    wire reject_full = &reject_count;
+    wire drop_step = drop_event & ~drop_full;
+    wire miss_step = miss_event & ~miss_full;
+    wire reject_step = reject_event & ~reject_full;
+    wire saturation_event = (drop_event & drop_full) | (miss_event & miss_full)
+                          | (reject_event & reject_full);
+
     // CLOCK GATES
     // Each group of registers below loads only under its own condition, so
     // each has a clock gate that opens in those cycles alone, and the
@@ -95,21 +118,21 @@
 
     clock_gate u_drop_clock_gate (
         .clk         (clk),
-        .enable      (drop_event | reset_on),
+        .enable      (drop_step | reset_on),
         .test_enable (scan_en),
         .gated_clk   (drop_clk)
     );
 
     clock_gate u_miss_clock_gate (
         .clk         (clk),
-        .enable      (miss_event | reset_on),
+        .enable      (miss_step | reset_on),
         .test_enable (scan_en),
         .gated_clk   (miss_clk)
     );
 
     clock_gate u_reject_clock_gate (
         .clk         (clk),
-        .enable      (reject_event | reset_on),
+        .enable      (reject_step | reset_on),
         .test_enable (scan_en),
         .gated_clk   (reject_clk)
     );
@@ -155,11 +178,6 @@
     end
 
     // EVENT COUNTERS
-    reg [15:0] burst_count;
-    reg [15:0] drop_count;
-    reg [15:0] miss_count;
-    reg [15:0] reject_count;
-    reg        collision_seen;
 
     always @(posedge burst_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -202,6 +220,16 @@
         end
     end
 
+    // Set by the first event that finds its counter at 0xFFFF; only a reset
+    // clears it.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            count_saturated <= 1'b0;
+        end else if (saturation_event) begin
+            count_saturated <= 1'b1;
+        end
+    end
+
     // LAST BURST
     reg [3:0]  found_bin;
     reg [15:0] last_handoff;
@@ -243,7 +271,7 @@
             ADDRESS_SYNC_THRESHOLD: read_value = {24'd0, sync_threshold};
             ADDRESS_LLR_SCALE: read_value = {24'd0, llr_scale};
             ADDRESS_LOOP_GAINS: read_value = {20'd0, loop_gains};
-            ADDRESS_STATUS: read_value = {27'd0, searching, bank1_state, bank0_state};
+            ADDRESS_STATUS: read_value = {26'd0, count_saturated, searching, bank1_state, bank0_state};
             ADDRESS_BURST_COUNT: read_value = {16'd0, burst_count};
             ADDRESS_DROP_COUNT: read_value = {16'd0, drop_count};
             ADDRESS_MISS_COUNT: read_value = {16'd0, miss_count};
