diff --git a/rtl/oru_pkg.sv b/rtl/oru_pkg.sv
index fc0784a..429e377 100644
--- a/rtl/oru_pkg.sv
+++ b/rtl/oru_pkg.sv
@@ -35,7 +35,7 @@ package oru_pkg;
   localparam int WINDOW_MAX = 4095;
   localparam int BACKLOG_LIMIT = 128;
   localparam int CREDIT_MAX = 63;
-  localparam int CREDIT_NEED = 1;
+  localparam int CREDIT_NEED = 2;
   localparam int MIN_INTERVAL_NS = 128;
 
   // gate calendar
diff --git a/rtl/oru_regs.sv b/rtl/oru_regs.sv
index 64d62d6..fd4cef4 100644
--- a/rtl/oru_regs.sv
+++ b/rtl/oru_regs.sv
@@ -157,6 +157,7 @@ module oru_regs
 
   logic                integrity;
   logic                credit_overflow;
+  logic                skip_seen;
   logic [15:0]         loss_tick_cycles;
   logic [15:0]         tick_count;
   logic [STREAM_W-1:0] flush_stream;
@@ -287,7 +288,7 @@ module oru_regs
     case (word[2:0])
       3'd0: misc_data = ID_VALUE;
       3'd1: misc_data = {8'd0, 8'(RING_SLOTS), 4'd0, 4'(NUM_PORTS), STREAM_COUNT};
-      3'd2: misc_data = {26'd0, bist_fail, bist_done, 2'b00, credit_overflow, integrity};
+      3'd2: misc_data = {26'd0, bist_fail, bist_done, skip_seen, 1'b0, credit_overflow, integrity};
       3'd3: misc_data = {16'd0, loss_tick_cycles};
       3'd4: misc_data = {28'd0, loss_limit};
       3'd5: misc_data = {flush_active, 25'd0, flush_stream};
@@ -428,9 +429,11 @@ module oru_regs
     if (!rst_n) begin
       integrity <= 1'b0;
       credit_overflow <= 1'b0;
+      skip_seen <= 1'b0;
     end else begin
       integrity <= (integrity & ~(status_write & cmd_data[0])) | (|ev_integrity);
       credit_overflow <= (credit_overflow & ~(status_write & cmd_data[1])) | ev_credit_overflow;
+      skip_seen <= (skip_seen & ~(status_write & cmd_data[3])) | (|ev_skip);
     end
   end
 
