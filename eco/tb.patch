--- a/tb/hb_model_pkg.sv
+++ b/tb/hb_model_pkg.sv
@@ -19,6 +19,7 @@
   localparam int PILEUP_GAP_INIT = 4;
   localparam int CALENDAR_TICKS  = 128;
   localparam int DELAY_MASK      = 10'h3ff;
+  localparam int COUNT_LIMIT     = 16'hffff;
 
   // A last trailing time is forgotten between FORGET_TICKS and FORGET_TICKS +
   // FORGET_SCAN ticks after its coarse part. An edge is decided up to
@@ -38,6 +39,11 @@
 
   typedef logic [23:0] stamp_queue_t[$];
 
+  // Count of a loss or error counter, which stops at COUNT_LIMIT
+  function automatic int saturated_add(int total, int step);
+    return total + step > COUNT_LIMIT ? COUNT_LIMIT : total + step;
+  endfunction
+
   // ------------------------------------------------------------------------
   // Partition model
   // ------------------------------------------------------------------------
@@ -217,14 +223,14 @@
       stamp  = {word[18:7], fine_time(channel, word[6:0])};
 
       if (rising && is_stale(channel, stamp)) begin
-        count_orphan++;
+        count_orphan = saturated_add(count_orphan, 1);
         return;
       end
 
       forever begin
         if (pending[channel].size() == 0 || pending_rise[channel] == rising) begin
           if (pending[channel].size() >= QUEUE_DEPTH) begin
-            count_queue_full++;
+            count_queue_full = saturated_add(count_queue_full, 1);
           end else begin
             pending[channel].push_back(stamp);
             pending_rise[channel] = rising;
@@ -235,7 +241,7 @@
         head = pending[channel][0];
         if (!rising && is_stale(channel, head)) begin
           void'(pending[channel].pop_front());
-          count_orphan++;
+          count_orphan = saturated_add(count_orphan, 1);
           continue;
         end
 
@@ -251,14 +257,14 @@
         // rising head, after which the falling edge is decided again, or else
         // the new rising edge, which leaves the falling head in place.
         if (!diff[23]) begin
-          count_over_width++;
+          count_over_width = saturated_add(count_over_width, 1);
           if (rising)
             return;
           void'(pending[channel].pop_front());
           continue;
         end
 
-        count_orphan++;
+        count_orphan = saturated_add(count_orphan, 1);
         if (!rising)
           return;
         void'(pending[channel].pop_front());
--- a/tb/hb_top_model_pkg.sv
+++ b/tb/hb_top_model_pkg.sv
@@ -117,7 +117,7 @@
     // Time base: once loaded, only a pulse at port time 4095 is expected
     function bit frame_sync(longint tick);
       if (floor_mod(tick, WRAP_TICKS) == WRAP_TICKS - 1) return 1'b1;
-      sync_errors++;
+      sync_errors = saturated_add(sync_errors, 1);
       return 1'b0;
     endfunction
 
--- a/tb/hb_part_tb.sv
+++ b/tb/hb_part_tb.sv
@@ -36,6 +36,7 @@
   localparam int LATENCY_SPEC    = 8;
   localparam int LATENCY_LIMIT   = 13;
   localparam int WATCHDOG_CYCLES = 200000;
+  localparam int SATURATE_CYCLES = 1000000;
   localparam int DRAIN_SLACK     = 16;
 
   // ------------------------------------------------------------------------
@@ -156,6 +157,10 @@
     int          edges_pushed;
     int          hits_released;
     int          expected_overflow;
+    int          expected_late;
+    int          expected_ahead;
+    int          expected_full;
+    int          anchor;
 
     bit          prev_valid;
     bit          prev_ready;
@@ -353,7 +358,7 @@
           edges_driven++;
           if (plan_drop.exists(key)) begin
             if (accepting)
-              expected_overflow++;
+              expected_overflow = saturated_add(expected_overflow, 1);
             plan_drop.delete(key);
           end else if (accepting) begin
             first_new = model.hits.size();
@@ -705,7 +710,7 @@
         return;
       end
       model.count_orphan -= dropped;
-      expected_overflow  += dropped;
+      expected_overflow  = saturated_add(expected_overflow, dropped);
     endtask
 
     function void check_release_order(int first[$], string what);
@@ -1679,6 +1684,182 @@
       check_counters(0, 0, 0);
     endtask
 
+    // ------------------------------------------------------------------------
+    // Saturation
+    // ------------------------------------------------------------------------
+
+    // Every counter, with the calendar losses as planned
+    task check_saturation(string what);
+      cfg_check(REG_OVERFLOW,    expected_overflow,                         {what, ", COUNT_INTAKE_OVERFLOW"});
+      cfg_check(REG_QUEUE_FULL,  model.count_queue_full,                    {what, ", COUNT_QUEUE_FULL"});
+      cfg_check(REG_ORPHAN,      model.count_orphan,                        {what, ", COUNT_ORPHAN"});
+      cfg_check(REG_OVER_WIDTH,  model.count_over_width,                    {what, ", COUNT_OVER_WIDTH"});
+      cfg_check(REG_PILEUP,      model.count_pileup & 16'hffff,             {what, ", COUNT_PILEUP"});
+      cfg_check(REG_HITS,        (model.count_hits - lost_pulses) & 16'hffff, {what, ", COUNT_HITS"});
+      cfg_check(REG_LATE,        saturated_add(expected_late, 0),           {what, ", COUNT_LATE"});
+      cfg_check(REG_AHEAD,       saturated_add(expected_ahead, 0),          {what, ", COUNT_AHEAD"});
+      cfg_check(REG_BUCKET_FULL, saturated_add(expected_full, 0),           {what, ", COUNT_BUCKET_FULL"});
+      if (lost_pulses != expected_late + expected_ahead + expected_full)
+        fail($sformatf("%s: sort_lost pulsed %0d times, %0d losses planned", what, lost_pulses,
+                       expected_late + expected_ahead + expected_full));
+      if (model.cal_unknown != 0 || model.forget_unsure != 0)
+        fail($sformatf("%s: model decided edges it cannot judge", what));
+      $display("%s, cycle %0d: overflow 0x%04h, queue full 0x%04h, orphan 0x%04h, over-width 0x%04h, pileup 0x%04h, hits 0x%04h, late 0x%04h, ahead 0x%04h, full 0x%04h",
+               what, cycle, expected_overflow, model.count_queue_full, model.count_orphan, model.count_over_width,
+               model.count_pileup & 16'hffff, (model.count_hits - lost_pulses) & 16'hffff,
+               saturated_add(expected_late, 0), saturated_add(expected_ahead, 0), saturated_add(expected_full, 0));
+    endtask
+
+    // Orphan edges on the first channels in every cycle. The intake grants one
+    // edge a cycle and drops the rest. The model counts every edge as an
+    // orphan and gives back those that COUNT_ORPHAN shows were dropped.
+    task flood_intake(int channels, int cycles, output int dropped);
+      int          port;
+      logic [31:0] orphans;
+      if (model.count_orphan + channels * cycles >= COUNT_LIMIT)
+        fail("bench: flood too long for the orphan count");
+      port = now_port() + 4;
+      for (int k = 0; k < cycles; k++)
+        for (int c = 0; c < channels; c++)
+          plan_late(c, 1'b0, anchor + c - 8, k % 128, port + k);
+      settle("intake flood");
+      wait_cycles(40);
+      cfg_access(1'b0, REG_ORPHAN, '0, orphans);
+      dropped = model.count_orphan - int'(orphans[15:0]);
+      if (dropped < 0 || dropped > channels * cycles)
+        fail($sformatf("%0d edges dropped in a flood of %0d", dropped, channels * cycles));
+      model.count_orphan = int'(orphans[15:0]);
+      expected_overflow  = saturated_add(expected_overflow, dropped);
+      cfg_check(REG_OVERFLOW, expected_overflow, "COUNT_INTAKE_OVERFLOW after a flood");
+    endtask
+
+    // One edge a cycle, channel c in cycles c + 16k, coarse count anchor + c + offset
+    task stream_edges(int count, bit rising, int offset);
+      int port;
+      port = now_port() + 4;
+      for (int k = 0; k < count; k++)
+        plan_late(k % 16, rising, anchor + k % 16 + offset, k % 128, port + k);
+      settle("edge stream");
+    endtask
+
+    // Pulses of 2 ticks, one a channel every 32 cycles, stamped lead ticks off
+    task stream_pulses(int count, int lead);
+      int port;
+      port = now_port() + 4;
+      for (int k = 0; k < count; k++) begin
+        int shown;
+        shown = port + 32 * (k / 16) + k % 16;
+        plan_late(k % 16, 1'b1, shown + lead, 10, shown);
+        plan_late(k % 16, 1'b0, shown + lead + 2, 20, shown + 16);
+      end
+      settle("pulse stream");
+    endtask
+
+    // Pulses as stream_pulses lays them out, eight in a row stamped in one
+    // tick and written 24 to 48 cycles after it. Four are written and four
+    // find the bucket full.
+    task full_buckets(int groups);
+      int port;
+      port = now_port() + 4;
+      for (int k = 0; k < 8 * groups; k++) begin
+        int shown;
+        int tick;
+        shown = port + 32 * (k / 16) + k % 16;
+        tick  = port + 16 * (k / 8) - 8;
+        plan_late(k % 16, 1'b1, tick, 10, shown);
+        plan_late(k % 16, 1'b0, tick, 20, shown + 16);
+      end
+      expected_full += 4 * groups;
+      settle("full buckets");
+    endtask
+
+    // Each loss and error counter is read just below 0xFFFF and again past it.
+    // Until the pulses start, channel c keeps its stamps near anchor + c, so
+    // no decision depends on port time.
+    task run_saturate();
+      int dropped;
+      int previous;
+      start();
+      anchor = now_port() + 4;
+
+      // Intake overflow, 15 a cycle, behind a rising head on every channel
+      for (int c = 0; c < 16; c++)
+        plan_at(c, 1'b1, anchor + c, 0);
+      settle("rising heads");
+      while (COUNT_LIMIT - expected_overflow > 150)
+        flood_intake(16, (COUNT_LIMIT - expected_overflow - 40) / 16 < 1024 ?
+                         (COUNT_LIMIT - expected_overflow - 40) / 16 : 1024, dropped);
+
+      // A burst of five edges a channel overflows only on the fifth, so all
+      // its drops fall in one cycle. At most six edges are granted before it,
+      // so a burst on 16 channels drops at least 10 and one on n channels at
+      // most n.
+      while (COUNT_LIMIT - expected_overflow > 9)
+        flood_intake(COUNT_LIMIT - expected_overflow - 1 < 16 ? COUNT_LIMIT - expected_overflow - 1 : 16, 5,
+                     dropped);
+      check_saturation("intake overflow below the limit");
+      previous = expected_overflow;
+      flood_intake(16, 5, dropped);
+      $display("intake overflow: a burst of %0d drops from 0x%04h", dropped, previous);
+      if (dropped < 2 || previous + dropped <= COUNT_LIMIT)
+        fail($sformatf("bench: burst of %0d from 0x%04h does not cross the limit", dropped, previous));
+      check_saturation("intake overflow at the limit");
+
+      // Orphans
+      stream_edges(COUNT_LIMIT - 5 - model.count_orphan, 1'b0, -8);
+      check_saturation("orphans below the limit");
+      stream_edges(32, 1'b0, -8);
+      check_saturation("orphans at the limit");
+
+      // Over-width. A falling edge 200 ticks after each rising head removes
+      // it and stays queued, and rising edges 200 ticks before it are dropped.
+      stream_edges(16, 1'b0, 200);
+      stream_edges(COUNT_LIMIT - 5 - model.count_over_width, 1'b1, 0);
+      check_saturation("over-width below the limit");
+      stream_edges(32, 1'b1, 0);
+      check_saturation("over-width at the limit");
+
+      // Full pending queues
+      stream_edges(63 * 16, 1'b0, 201);
+      stream_edges(COUNT_LIMIT - 5 - model.count_queue_full, 1'b0, 201);
+      check_saturation("full queues below the limit");
+      stream_edges(32, 1'b0, 201);
+      check_saturation("full queues at the limit");
+
+      // A rising edge after each queue flushes it as orphans and stays queued.
+      // Port time is then set so that the first falling edge below finds it
+      // over 104 ticks earlier, and the pulses pair in step from the first.
+      stream_edges(16, 1'b1, 300);
+      while (12'(now_port() - anchor) != 1200)
+        wait_cycle();
+
+      // Late hits, pileups within a gap of 255 ticks
+      cfg_write_word(REG_PILEUP_GAP, 255);
+      stream_pulses(COUNT_LIMIT - 5, -300);
+      expected_late += COUNT_LIMIT - 5;
+      check_saturation("late hits below the limit");
+      stream_pulses(32, -300);
+      expected_late += 32;
+      check_saturation("late hits at the limit");
+
+      // Hits a lap ahead. The gap is set to 0 because the model cannot judge
+      // pileup against a last trailing time ahead of port time.
+      cfg_write_word(REG_PILEUP_GAP, 0);
+      stream_pulses(COUNT_LIMIT - 5, 300);
+      expected_ahead += COUNT_LIMIT - 5;
+      check_saturation("hits ahead below the limit");
+      stream_pulses(32, 300);
+      expected_ahead += 32;
+      check_saturation("hits ahead at the limit");
+
+      // Full buckets, four hits written for four lost
+      cfg_write_word(REG_PILEUP_GAP, 255);
+      full_buckets((COUNT_LIMIT - 7) / 4);
+      check_saturation("full buckets below the limit");
+      full_buckets(8);
+      check_saturation("full buckets at the limit");
+    endtask
+
     function void finish_run();
       $display("%s: %0d edges driven, %0d decided by the model, %0d hits released, %0d lost, %0d cycles",
                test_name, edges_driven, edges_pushed, hits_released, lost_pulses, cycle);
@@ -1703,6 +1884,7 @@
         "reset":     run_reset();
         "random":    run_random();
         "stale_idle": run_stale_idle();
+        "saturate":  run_saturate();
         default:     fail($sformatf("unknown test %s", name));
       endcase
       if (expects.size() == 0)
@@ -1794,9 +1976,15 @@
     bench.finish_run();
   end
 
+  // The saturate run takes about 730,000 cycles and gets a longer watchdog
   initial begin
-    repeat (WATCHDOG_CYCLES) @(negedge core_clk);
-    bench.fail($sformatf("watchdog: %s still running after %0d cycles", bench.test_name, WATCHDOG_CYCLES));
+    string name;
+    int    limit;
+    limit = WATCHDOG_CYCLES;
+    if ($value$plusargs("test=%s", name) && name == "saturate")
+      limit = SATURATE_CYCLES;
+    repeat (limit) @(negedge core_clk);
+    bench.fail($sformatf("watchdog: %s still running after %0d cycles", bench.test_name, limit));
     bench.finish_run();
   end
 
--- a/tb/hb_top_tb.sv
+++ b/tb/hb_top_tb.sv
@@ -1082,9 +1082,10 @@
     part_lost_total = 0;
     check_part_counters();
     reg_expect(ADDR_COUNT_HITS_SENT, 32'(delivered_total % 65536));
-    reg_expect(ADDR_COUNT_LOST, 32'(lost_total % 65536));
+    reg_expect(ADDR_COUNT_LOST, 32'(saturated_add(int'(lost_total), 0)));
     reg_read(ADDR_COUNT_OBUF_DROPPED, data);
-    expect_equal("COUNT_OBUF_DROPPED plus calendar losses", (data + part_lost_total) % 65536, lost_total % 65536);
+    expect_equal("COUNT_OBUF_DROPPED, the losses less those in the calendars", data,
+                 saturated_add(int'(lost_total - part_lost_total), 0));
     reg_expect(ADDR_COUNT_FRAMES_SKIPPED, 32'(skipped_total % 65536));
     reg_expect(ADDR_COUNT_SYNC_ERROR, 32'(model.sync_errors));
     reg_expect(ADDR_TIME_STATUS, 32'd1);
@@ -1103,6 +1104,75 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Saturation
+  // --------------------------------------------------------------------------
+
+  longint sync_next;
+
+  // Every counter once the frames of the traffic have closed. The loss and
+  // error counters stop at 0xFFFF, the frame and hit counters wrap.
+  task automatic check_saturation(string what);
+    $display("%s: %0d hits sent, %0d lost, %0d sync errors, tick %0d", what, delivered_total, lost_total,
+             model.sync_errors, drive_tick());
+    part_lost_total = 0;
+    check_part_counters();
+    reg_expect(ADDR_COUNT_HITS_SENT, 32'(delivered_total % 65536));
+    reg_expect(ADDR_COUNT_LOST, 32'(saturated_add(int'(lost_total), 0)));
+    reg_expect(ADDR_COUNT_OBUF_DROPPED, 32'(saturated_add(int'(lost_total - part_lost_total), 0)));
+    reg_expect(ADDR_COUNT_SYNC_ERROR, 32'(model.sync_errors));
+    reg_expect(ADDR_COUNT_FRAMES_SKIPPED, 32'(skipped_total % 65536));
+    if (model.pending.size() != 0) fail($sformatf("%s: model holds hits of frames never closed", what));
+  endtask
+
+  // frame_sync held high for a number of errors, from the next free tick on.
+  // The pulses at port time 4095 are accepted and not counted.
+  function automatic void plan_sync_errors(int count);
+    if (sync_next < drive_tick() + 8) sync_next = drive_tick() + 8;
+    while (count > 0) begin
+      sync_plan[sync_next] = 1'b1;
+      if (sync_next % WRAP_TICKS != WRAP_TICKS - 1) count--;
+      sync_next++;
+    end
+  endfunction
+
+  // Waits for the planned edges and the trailer of the frame then built,
+  // which closes every frame holding one of their hits
+  task automatic close_frames();
+    while (plan.size() != 0) @(posedge core_clk);
+    wait_frame(drive_tick() / FRAME_TICKS, 3 * FRAME_TICKS);
+  endtask
+
+  // Pulses stamped in the next frame and presented 220 ticks late, so each
+  // hit is lost as late within its own frame. Step i puts a pulse on channel
+  // 16p + 8 + i % 8 of each of the first partitions in the same cycles, and
+  // their losses fall in one cycle.
+  task automatic late_losses(int partitions, int steps);
+    longint first;
+    first = (drive_tick() / FRAME_TICKS + 1) * FRAME_TICKS + 64;
+    if (64 + 8 * steps + 240 > FRAME_TICKS) fail("bench: late losses do not fit in one frame");
+    for (int i = 0; i < steps; i++)
+      for (int p = 0; p < partitions; p++) begin
+        longint lead;
+        lead = first + 8 * i;
+        plan_edge(16 * p + 8 + i % 8, lead + 220, edge_word(1'b1, lead, 40));
+        plan_edge(16 * p + 8 + i % 8, lead + 224, edge_word(1'b0, lead + 3, 80));
+      end
+    close_frames();
+  endtask
+
+  // Workload traffic of a number of rounds, each a pulse on every channel,
+  // with the link stalled from just before it until well after it
+  task automatic stalled_load(int rounds);
+    stall_t stall;
+    stall.first = drive_tick() + 20;
+    stall.last  = stall.first + 10 + 65 * rounds + 400;
+    stalls.push_back(stall);
+    regular_load(stall.first + 10, stall.first + 10 + 65 * (rounds - 1) + 63, 65, '1, 3, 62);
+    wait_tick(stall.last + 1);
+    close_frames();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Runs
   // --------------------------------------------------------------------------
 
@@ -1914,7 +1984,8 @@
   // The fixed latency is taken from the first hit, which is alone mid-frame.
   // Six distances for Y, each with no hit, one or two ticks before X:
   // frames 1 to 18. Frames 19 and 20 have the link stalled across their
-  // boundaries, where only order and loss are checked.
+  // boundaries, where only order and loss are checked. In frame 21 a hit of
+  // partition 0 shares its tick with a hit of each other partition in turn.
   task automatic run_boundary();
     longint lead_tick [$];
     int     lead_channel [$];
@@ -1949,6 +2020,22 @@
     stall.first = 19 * FRAME_TICKS + 100;  stall.last = 19 * FRAME_TICKS + 200;  stalls.push_back(stall);
     stall.first = 20 * FRAME_TICKS + 120;  stall.last = 20 * FRAME_TICKS + 160;  stalls.push_back(stall);
     wait_frame(20, 22 * FRAME_TICKS);
+
+    // Equal ticks in two partitions
+    // Partition 0 is first in fine time or ties, so the other hit is due in
+    // the cycle after it. Partition 0's release time must reach the tick as
+    // its hit leaves, or the merge holds the other hit back.
+    for (int p = 1; p < PARTITIONS; p++) begin
+      longint x;
+      int     code;
+      x    = longint'(FRAME_TICKS) * 21 + 200 + 100 * p;
+      code = (p == 2) ? 3 : 90;
+      plan_pulse(2 * p, x, 3, 5, 3);
+      lead_tick.push_back(x);  lead_channel.push_back(2 * p);  timed.push_back(1'b1);
+      plan_pulse(18 * p, x, code, 5, code);
+      lead_tick.push_back(x);  lead_channel.push_back(18 * p);  timed.push_back(1'b1);
+    end
+    close_frames();
     check_block_counters();
 
     // Hits in order, each timed against the rule
@@ -1982,6 +2069,43 @@
     $display("boundary: %0d hits, latency %0d cycles from the leading tick", hit_index, latency);
   endtask
 
+  // Hits sent wrap, while frame_sync is held high for the sync errors. The
+  // link is then stalled for the buffer's drops, and late hits in all four
+  // partitions at once take COUNT_LOST over the limit.
+  task automatic run_saturate();
+    int need;
+    losses_allowed = 1'b1;
+    trailer_exact  = 1'b1;
+    power_up();
+    first_sync();
+
+    // Hits sent and sync errors below the limit
+    plan_sync_errors(COUNT_LIMIT - 15);
+    regular_load(16, 16 + 65 * 1021 + 63, 65, '1, 3, 62);
+    close_frames();
+    check_saturation("hits sent and sync errors below the limit");
+
+    // Buffer drops below the limit. The words held in the buffer during the
+    // stall take the hits sent past 0xFFFF.
+    plan_sync_errors(32);
+    stalled_load(1026);
+    check_saturation("buffer drops below the limit");
+    need = COUNT_LIMIT - 2 - int'(lost_total);
+    if (need < 0 || need > 4 * 200)
+      fail($sformatf("bench: %0d losses below the limit after the stall", COUNT_LIMIT - int'(lost_total)));
+
+    // Losses to 0xFFFD, four partitions at a time, then four at once
+    late_losses(4, need / 4);
+    if (need % 4 != 0) late_losses(1, need % 4);
+    check_saturation("losses below the limit");
+    late_losses(4, 1);
+    check_saturation("losses at the limit");
+
+    // Buffer drops past the limit
+    stalled_load(8);
+    check_saturation("buffer drops at the limit");
+  endtask
+
   // Each run in a process of its own, to keep the compiled bench small
   bit test_done;
 
@@ -2073,15 +2197,25 @@
     end
   end
 
+  initial begin
+    #1.0;
+    if (test_name == "saturate") begin
+      run_saturate();
+      test_done = 1'b1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
-  // The ring run spans 31 laps of the stamps and gets a longer watchdog
+  // The ring run spans 31 laps of the stamps and the saturate run about 80
+  // frames, so both get a longer watchdog
   initial begin
     real limit_ns;
     #0.5;
-    limit_ns = (test_name == "cluster_ring") ? 1.5 * WATCHDOG_NS : WATCHDOG_NS;
+    limit_ns = (test_name == "cluster_ring") ? 1.5 * WATCHDOG_NS :
+               (test_name == "saturate")     ? 2.0 * WATCHDOG_NS : WATCHDOG_NS;
     #(limit_ns - 0.5);
     fail($sformatf("watchdog: %s still running after %0d ns", test_name, limit_ns));
     $display("BENCH FAIL: %0d errors in %s", errors, test_name);
@@ -2120,7 +2254,7 @@
 
     if (!(test_name inside {"workload", "random_load", "link_stall", "sync", "core_reset", "apb_reset",
                             "registers", "cluster", "trailing",
-                            "cluster_ring", "boundary"}))
+                            "cluster_ring", "boundary", "saturate"}))
       fail($sformatf("unknown test %s", test_name));
     wait (test_done);
 
