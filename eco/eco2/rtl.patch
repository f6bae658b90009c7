diff -ru a/rtl/dse_top.sv b/rtl/dse_top.sv
--- a/rtl/dse_top.sv
+++ b/rtl/dse_top.sv
@@ -87,6 +87,7 @@
   logic        idle;
   logic        start_ignored;
   logic        start_taken;
+  logic        start_accepted;
   logic        word_taken;
   logic        hold_cycle;
 
@@ -103,6 +104,7 @@
     .idle          (idle),
     .start_ignored (start_ignored),
     .start_taken   (start_taken),
+    .start_accepted (start_accepted),
     .word_taken    (word_taken),
     .hold_cycle    (hold_cycle),
     .cap_valid     (cap_valid),
@@ -117,6 +119,7 @@
   // MATCH STREAM
 
   logic       record_sent;
+  logic       match_stall;
   logic [3:0] expr_enable;
 
   top_merge u_merge (
@@ -130,6 +133,8 @@
     .match_data  (match_data),
     .merge_empty (merge_empty),
     .record_sent (record_sent),
+    .stall_clear (start_accepted),
+    .match_stall (match_stall),
     .expr_enable (expr_enable)
   );
 
@@ -185,6 +190,7 @@
     .word_taken    (word_taken),
     .hold_cycle    (hold_cycle),
     .record_sent   (record_sent),
+    .match_stall   (match_stall),
     .expr_enable   (expr_enable)
   );
 
diff -ru a/rtl/top_config.sv b/rtl/top_config.sv
--- a/rtl/top_config.sv
+++ b/rtl/top_config.sv
@@ -28,11 +28,12 @@
   input  logic             word_taken,
   input  logic             hold_cycle,
   input  logic             record_sent,
+  input  logic             match_stall,
 
   output logic [3:0]       expr_enable
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4453_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4453_4502;
   localparam logic [31:0] PARAMS_VALUE = {16'd0, 4'd4, 4'd4, 8'(RULES)};
 
   // REQUEST SYNCHRONISER
@@ -226,7 +227,7 @@
       3'd0: local_rdata = ID_VALUE;
       3'd1: local_rdata = PARAMS_VALUE;
       3'd2: local_rdata = '0;
-      3'd3: local_rdata = {29'd0, start_ignored, idle, running};
+      3'd3: local_rdata = {28'd0, match_stall, start_ignored, idle, running};
       3'd4: local_rdata = {6'd0, seg_start_q};
       3'd5: local_rdata = word_count_q;
       3'd6: local_rdata = record_count_q;
diff -ru a/rtl/top_feed.sv b/rtl/top_feed.sv
--- a/rtl/top_feed.sv
+++ b/rtl/top_feed.sv
@@ -14,6 +14,7 @@
   output logic             idle,
   output logic             start_ignored,
   output logic             start_taken,
+  output logic             start_accepted,
   output logic             word_taken,
   output logic             hold_cycle,
 
@@ -235,6 +236,7 @@
   end
 
   assign mem_ready = mem_ready_q;
+  assign start_accepted = start_accept;
   assign running = running_q;
   assign start_ignored = start_ignored_q;
   assign start_taken = start_taken_q;
diff -ru a/rtl/top_merge.sv b/rtl/top_merge.sv
--- a/rtl/top_merge.sv
+++ b/rtl/top_merge.sv
@@ -13,6 +13,8 @@
 
   output logic             merge_empty,
   output logic             record_sent,
+  input  logic             stall_clear,
+  output logic             match_stall,
 
   input  logic [3:0]       expr_enable
 );
@@ -170,6 +172,23 @@
     end
   end
 
+  // MATCH STALL FLAG
+
+  // Cleared by an accepted START, which needs an empty merge, so a stall and
+  // a clear never come in the same cycle.
+  logic match_stall_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      match_stall_q <= 1'b0;
+    end else if (match_valid_q & ~match_ready) begin
+      match_stall_q <= 1'b1;
+    end else if (stall_clear) begin
+      match_stall_q <= 1'b0;
+    end
+  end
+
+  assign match_stall = match_stall_q;
   assign rec_credit = rec_credit_q;
   assign record_sent = record_sent_q;
   assign match_valid = match_valid_q;
