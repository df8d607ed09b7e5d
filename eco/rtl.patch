--- a/rtl/part/hb_part_cfg.sv
+++ b/rtl/part/hb_part_cfg.sv
@@ -152,7 +152,11 @@
   logic [15:0] ahead_total;
   logic [15:0] full_total;
 
-  // Each counter is clocked only on its own event
+  // Each counter is clocked only on its own event. From release 1.2 on the
+  // loss and error counters (0 to 3 and 6 to 8) add the events of a cycle
+  // and stop at 0xFFFF; the pileup and hit counters (4 and 5) wrap.
+  localparam logic [8:0] SATURATES = 9'b1_1100_1111;
+
   logic [8:0]       counted;
   logic [8:0][15:0] step;
   logic [8:0][15:0] total;
@@ -168,9 +172,11 @@
   assign step[8] = 16'(full_event);
 
   for (genvar i = 0; i < 9; i++) begin : g_counter
-    logic counter_clk;
+    logic        counter_clk;
+    logic [16:0] sum;
 
     assign counted[i] = step[i] != 16'd0;
+    assign sum        = {1'b0, total[i]} + {1'b0, step[i]};
 
     hb_clock_gate u_gate (
       .clk         (clk),
@@ -183,7 +189,7 @@
       if (!rst_n) begin
         total[i] <= '0;
       end else begin
-        total[i] <= total[i] + step[i];
+        total[i] <= (SATURATES[i] && sum[16]) ? 16'hffff : sum[15:0];
       end
     end
   end
--- a/rtl/top/hb_framer.sv
+++ b/rtl/top/hb_framer.sv
@@ -188,6 +188,14 @@
   end
 
   // Counters
+  // From release 1.2 on the loss counters add the losses of a cycle and stop
+  // at 0xFFFF; the frame and hit counters wrap.
+  logic [16:0] buffer_dropped_sum;
+  logic [16:0] lost_sum;
+
+  assign buffer_dropped_sum = {1'b0, buffer_dropped_count} + 17'(hit_drop);
+  assign lost_sum           = {1'b0, lost_count} + 17'(losses);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frames_skipped_count <= 16'd0;
@@ -197,10 +205,10 @@
       lost_count           <= 16'd0;
     end else begin
       frames_skipped_count <= frames_skipped_count + 16'(header_skip);
-      buffer_dropped_count <= buffer_dropped_count + 16'(hit_drop);
+      buffer_dropped_count <= buffer_dropped_sum[16] ? 16'hffff : buffer_dropped_sum[15:0];
       frames_sent_count    <= frames_sent_count + 16'(header_write);
       hits_sent_count      <= hits_sent_count + 16'(hit_write);
-      lost_count           <= lost_count + 16'(losses);
+      lost_count           <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
     end
   end
 
--- a/rtl/top/hb_time_base.sv
+++ b/rtl/top/hb_time_base.sv
@@ -54,10 +54,11 @@
   // Off-boundary syncs
   // Only the boundary at coarse count 0 is a sync point. A pulse half a
   // wrap away would load the time base 2048 ticks off after a core reset.
+  // From release 1.2 on the count stops at 0xFFFF.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sync_error_count <= 16'd0;
-    end else if (sync_pin && synced && port_time != 12'd0) begin
+    end else if (sync_pin && synced && port_time != 12'd0 && sync_error_count != 16'hffff) begin
       sync_error_count <= sync_error_count + 16'd1;
     end
   end
