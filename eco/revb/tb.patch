diff --git a/tb/oru_model.sv b/tb/oru_model.sv
index dd5f153..06204cb 100644
--- a/tb/oru_model.sv
+++ b/tb/oru_model.sv
@@ -51,6 +51,7 @@ package oru_model;
     int skipped;
     int resyncs;
     int released;
+    bit skip_seen;
 
     function new(int id);
       this.id = id;
@@ -73,6 +74,7 @@ package oru_model;
       skipped = 0;
       resyncs = 0;
       released = 0;
+      skip_seen = 0;
     endfunction
 
     function stream_state copy();
@@ -98,6 +100,7 @@ package oru_model;
       twin.skipped = skipped;
       twin.resyncs = resyncs;
       twin.released = released;
+      twin.skip_seen = skip_seen;
       return twin;
     endfunction
 
@@ -130,6 +133,7 @@ package oru_model;
       k = oldest_offset();
       if (k > 0) begin
         skipped += k;
+        skip_seen = 1;
         expected = (expected + k) % 65536;
         head_since = now;
       end
@@ -545,6 +549,22 @@ package oru_model;
       end
     endfunction
 
+    // STATUS.SKIP_SEEN as the registers should read it
+    function bit status_skip_seen();
+      for (int s = 0; s < 64; s++)
+        if (streams[s].skip_seen)
+          return 1;
+      return 0;
+    endfunction
+
+    function void clear_skip_seen();
+      for (int s = 0; s < 64; s++) begin
+        streams[s].skip_seen = 0;
+        if (alternate[s] != null)
+          alternate[s].skip_seen = 0;
+      end
+    endfunction
+
     // configuration seen by the host
     function void set_stream(int s, bit enable);
       streams[s].enabled = enable;
@@ -856,7 +876,8 @@ package oru_model;
 
       // credit
       if (credits[r.port] < CREDIT_NEED)
-        report_error($sformatf("port %0d released stream %0d without a credit", r.port, r.stream));
+        report_error($sformatf("port %0d released stream %0d holding %0d credits, fewer than %0d", r.port, r.stream,
+                               credits[r.port], CREDIT_NEED));
       credits[r.port]--;
 
       // gate, window and backlog, with two bytes of slack for the count's own cycle offset
@@ -904,7 +925,7 @@ package oru_model;
       arm_successor(r, time_ns);
     endfunction
 
-    // A successor held at its predecessor's grant, with a credit, room in its window and
+    // A successor held at its predecessor's grant, with enough credits, room in its window and
     // nothing else on its port or bank, is released at most 6 edges after its predecessor.
     function void arm_successor(release_t r, longint time_ns);
       stream_state state = streams[r.stream];
@@ -1042,6 +1063,8 @@ package oru_model;
         return 0;
       if (a.skipped != b.skipped || a.resyncs != b.resyncs || a.released != b.released || a.refused != b.refused)
         return 0;
+      if (a.skip_seen != b.skip_seen)
+        return 0;
       for (int i = 0; i < 32; i++)
         if (a.held[i] && a.slot[i].handle != b.slot[i].handle)
           return 0;
diff --git a/tb/oru_tb.sv b/tb/oru_tb.sv
index 0e53074..da5bfa7 100644
--- a/tb/oru_tb.sv
+++ b/tb/oru_tb.sv
@@ -348,8 +348,10 @@ module oru_tb;
     foreach (credit_returns[i])
       model.transmitted(credit_returns[i].handle);
     credit_returns.delete();
+    // Return the slot that the queue manager keeps for its own control frames with the
+    // first pulses after a reset. The port never spends it.
     for (int p = 0; p < NUM_PORTS; p++) begin
-      credits_owed[p] = 0;
+      credits_owed[p] = CREDIT_NEED - 1;
       line_busy_until[p] = 0;
     end
   endfunction
@@ -744,6 +746,17 @@ module oru_tb;
     end
   endtask
 
+  task automatic check_skip_seen(bit expected, string what);
+    if (model.status_skip_seen() != expected)
+      report_error($sformatf("%s: the model's SKIP_SEEN is %0d, expected %0d", what, model.status_skip_seen(), expected));
+    expect_reg(REG_STATUS, 32'(expected) << STATUS_SKIP_SEEN, 32'h1 << STATUS_SKIP_SEEN, what);
+  endtask
+
+  task automatic clear_skip_seen();
+    reg_write(REG_STATUS, 32'h1 << STATUS_SKIP_SEEN);
+    model.clear_skip_seen();
+  endtask
+
   task automatic check_expected(int stream, string what);
     logic [31:0] data;
     reg_read(REG_STREAM + 16'(4 * stream), data);
@@ -944,15 +957,15 @@ module oru_tb;
       check_expected(s, "workload");
   endtask
 
-  // Use up a port's credits on a spare stream, so that the next round starts from none.
+  // Use up a port's credits on a spare stream, so that the next round starts from the kept one.
   task automatic spend_credits(int port, int stream);
     int tries = 0;
-    while (model.credits[port] > 0 && tries < 8) begin
+    while (model.credits[port] > CREDIT_NEED - 1 && tries < 8) begin
       send(stream, model.streams[stream].expected, 10, 0);
       wait_drained(200);
       tries++;
     end
-    if (model.credits[port] > 0)
+    if (model.credits[port] > CREDIT_NEED - 1)
       report_error($sformatf("port %0d keeps %0d credits that it does not use", port, model.credits[port]));
   endtask
 
@@ -1222,6 +1235,32 @@ module oru_tb;
                              interval, LATE_SUCCESSOR_BOUND));
   endtask
 
+  // Offer frame E + 1 of a stream with E missing, start a clear of SKIP_SEEN or CNT_SKIPPED
+  // some cycles before or after it, and tell whether the skip outlived the clear. Each trial
+  // starts at the same phase of hclk, which lines up with core_clk every five cycles. Both
+  // are then cleared in the DUT and the model.
+  task automatic clear_around_skip(int stream, int phase, int offset, bit flag, output bit kept);
+    logic [31:0] data;
+    while (cycle % 5 != phase)
+      @(negedge core_clk);
+    fork
+      begin
+        wait_cycles(offset < 0 ? -offset : 0);
+        send(stream, model.streams[stream].expected + 1, 60, 2);
+      end
+      begin
+        wait_cycles(offset > 0 ? offset : 0);
+        reg_write(flag ? REG_STATUS : REG_CNT_SKIPPED, flag ? 32'h1 << STATUS_SKIP_SEEN : 32'h0);
+      end
+    join
+    wait_drained(300);
+    reg_read(flag ? REG_STATUS : REG_CNT_SKIPPED, data);
+    kept = flag ? data[STATUS_SKIP_SEEN] : data != 32'h0;
+    clear_skip_seen();
+    reg_write(REG_CNT_SKIPPED, 32'h0);
+    model.clear_counter(CNT_SKIPPED);
+  endtask
+
   // loss run
 
   task automatic test_loss();
@@ -1241,6 +1280,7 @@ module oru_tb;
     // and the resync that follows, and late copies that the stream, no longer fresh,
     // refuses in resync. Every stream leaves in resync, with E near 30,000.
     note("loss: every stream");
+    check_skip_seen(0, "loss: SKIP_SEEN before any skip");
     set_loss(4, 2);
     give_credits(7, 2 * (num_streams / NUM_PORTS));
     for (int s = 0; s < num_streams; s++) begin
@@ -1264,6 +1304,7 @@ module oru_tb;
     end
     wait_returns();
     check_counters("loss: every stream");
+    check_skip_seen(1, "loss: SKIP_SEEN after the skips of every stream");
     set_loss(32, 4);
 
     // Keep the history through a resync: 132 is out of window while 100 is held, the
@@ -1331,10 +1372,22 @@ module oru_tb;
     send(10, 0, 100, 2);
     send(10, 1, 100, 2);
     wait_drained(500);
+
+    // write 0, then 1, to SKIP_SEEN
+    note("loss: SKIP_SEEN kept and cleared");
+    check_skip_seen(1, "loss: SKIP_SEEN kept");
+    reg_write(REG_STATUS, 32'h0);
+    check_skip_seen(1, "loss: SKIP_SEEN after writing 0");
+    reg_write(REG_STATUS, ~(32'h1 << STATUS_SKIP_SEEN));
+    check_skip_seen(1, "loss: SKIP_SEEN after writing 1 to every other bit");
+    clear_skip_seen();
+    check_skip_seen(0, "loss: SKIP_SEEN after writing 1");
+
     send(10, 3, 100, 2);
     send(10, 4, 100, 2);
     send(10, 5, 100, 2);
     wait_drained(1000);
+    check_skip_seen(1, "loss: SKIP_SEEN after a skip at the timeout");
     send(14, 0, 100, 2);
     send(14, 5, 100, 2);
     send(14, 8, 100, 2);
@@ -1344,6 +1397,7 @@ module oru_tb;
 
     // lose 40 frames in a row
     note("loss: 40-frame gap");
+    clear_skip_seen();
     for (int q = 0; q < 10; q++)
       send(11, q, 90, 1);
     wait_drained(1000);
@@ -1355,6 +1409,7 @@ module oru_tb;
     for (int q = 52; q < 58; q++)
       send(11, q, 90, 1);
     wait_drained(1000);
+    check_skip_seen(0, "loss: SKIP_SEEN after a resync");
 
     // restart talkers at 0
     note("loss: sequence restarts");
@@ -1449,6 +1504,47 @@ module oru_tb;
     set_loss(32, 4);
     wait_drained(1000);
 
+    // Clear SKIP_SEEN at each cycle around a skip, and CNT_SKIPPED at the same offsets. A
+    // counter also keeps the events of its clearing write's cycle, so the two must agree at
+    // every offset. At one phase of hclk the writes miss one core_clk cycle in five, so a
+    // second phase covers it.
+    note("loss: clearing writes meeting a skip");
+    waited = 0;
+    while (model.timers_running() > 0 && waited < 2000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    set_loss(1, 1);
+    send(26, model.streams[26].expected + 100, 60, 2);
+    wait_drained(500);
+    for (int phase = 0; phase < 2; phase++) begin
+      int last_kept;
+      bit kept_seen;
+      bit lost_seen;
+      last_kept = 0;
+      kept_seen = 0;
+      lost_seen = 0;
+      for (int offset = -12; offset < 12; offset++) begin
+        bit flag_kept;
+        bit count_kept;
+        clear_around_skip(26, phase, offset, 1, flag_kept);
+        clear_around_skip(26, phase, offset, 0, count_kept);
+        if (flag_kept != count_kept)
+          report_error($sformatf("loss: a clear started %0d cycles from the frame at phase %0d: SKIP_SEEN %0s the skip, CNT_SKIPPED %0s it",
+                                 offset, phase, flag_kept ? "kept" : "lost", count_kept ? "kept" : "lost"));
+        if (count_kept) begin
+          last_kept = offset;
+          kept_seen = 1;
+        end
+        else
+          lost_seen = 1;
+      end
+      note($sformatf("loss: at phase %0d the skip outlived clears started up to %0d cycles from its frame", phase, last_kept));
+      if (!kept_seen || !lost_seen)
+        report_error($sformatf("loss: the clears at phase %0d did not cross the skip", phase));
+    end
+    set_loss(32, 4);
+
     wait_credits_idle();
     check_counters("loss");
     check_expected(10, "loss");
@@ -1807,19 +1903,34 @@ module oru_tb;
     int successor;
     int pairs;
 
-    // hold frames without credits
+    // Hold frames without credits. The pulses wait over a core reset, so that no port has
+    // the slot that the queue manager keeps.
     note("credits: from zero");
-    configure_streams(0, 16);
     for (int p = 0; p < NUM_PORTS; p++)
       return_credits[p] = 0;
+    pulse_hold = 1;
+    core_reset(16);
+    wait_rel_ready();
+    wait_bridge();
+    configure_streams(0, 16);
     check_credits("credits after reset");
     send(0, 0, 60, 0);
     wait_returns();
     wait_cycles(300);
     if (model.streams[0].held_count() != 1)
       report_error("credits: a frame left without a credit");
+
+    // return the kept slots
+    note("credits: one credit short");
+    pulse_hold = 0;
+    wait_cycles(300);
+    check_credits("credits: kept slots returned");
+    if (model.streams[0].held_count() != 1)
+      report_error($sformatf("credits: a frame left with %0d credit", CREDIT_NEED - 1));
     give_credits(0, 1);
     wait_drained(100);
+    if (model.streams[0].held_count() != 0)
+      report_error($sformatf("credits: a frame stayed with %0d credits", CREDIT_NEED));
     check_credits("credits: one used");
 
     // pulse credits on every port while its releases go out
diff --git a/tb/oru_tb_pkg.sv b/tb/oru_tb_pkg.sv
index 8be5934..3ed8af2 100644
--- a/tb/oru_tb_pkg.sv
+++ b/tb/oru_tb_pkg.sv
@@ -17,7 +17,7 @@ package oru_tb_pkg;
   localparam int WINDOW_MAX = 4095;
   localparam int BACKLOG_LIMIT = 128;
   localparam int CREDIT_MAX = 63;
-  localparam int CREDIT_NEED = 1;
+  localparam int CREDIT_NEED = 2;
   localparam int MIN_INTERVAL_NS = 128;
   localparam int NS_PER_CYCLE = 8;
 
