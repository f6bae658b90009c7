diff -ru a/rtl/dse_top.sv b/rtl/dse_top.sv
--- a/rtl/dse_top.sv
+++ b/rtl/dse_top.sv
@@ -116,7 +116,8 @@
 
   // MATCH STREAM
 
-  logic record_sent;
+  logic       record_sent;
+  logic [3:0] expr_enable;
 
   top_merge u_merge (
     .clk         (clk),
@@ -128,7 +129,8 @@
     .match_ready (match_ready),
     .match_data  (match_data),
     .merge_empty (merge_empty),
-    .record_sent (record_sent)
+    .record_sent (record_sent),
+    .expr_enable (expr_enable)
   );
 
   // REGISTER PORT
@@ -182,7 +184,8 @@
     .start_taken   (start_taken),
     .word_taken    (word_taken),
     .hold_cycle    (hold_cycle),
-    .record_sent   (record_sent)
+    .record_sent   (record_sent),
+    .expr_enable   (expr_enable)
   );
 
   // LANES
diff -ru a/rtl/top_config.sv b/rtl/top_config.sv
--- a/rtl/top_config.sv
+++ b/rtl/top_config.sv
@@ -27,7 +27,9 @@
   input  logic             start_taken,
   input  logic             word_taken,
   input  logic             hold_cycle,
-  input  logic             record_sent
+  input  logic             record_sent,
+
+  output logic [3:0]       expr_enable
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4453_4501;
@@ -167,6 +169,22 @@
   assign start_write = start_write_q;
   assign seg_start = seg_start_q;
 
+  // EXPRESSION ENABLE
+
+  // The enables are held inverted, so that the core reset enables every
+  // expression with the plain reset flops of the rest of the map.
+  logic [3:0] expr_disable_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      expr_disable_q <= '0;
+    end else if (local_write & (access_addr_q == 16'h0008)) begin
+      expr_disable_q <= ~access_wdata_q[3:0];
+    end
+  end
+
+  assign expr_enable = ~expr_disable_q;
+
   // STREAM COUNTERS
 
   logic [31:0] word_count_q;
@@ -199,6 +217,9 @@
   // READ DATA
 
   logic [31:0] local_rdata;
+  logic        is_enable;
+
+  assign is_enable = access_addr_q == 16'h0008;
 
   always_comb begin
     case (access_addr_q[2:0])
@@ -239,7 +260,15 @@
   // register port side may be sampling it.
   always_ff @(posedge clk) begin
     if (decode_local) begin
-      rdata_hold <= (access_write_q | ~is_local) ? 32'd0 : local_rdata;
+      if (access_write_q) begin
+        rdata_hold <= 32'd0;
+      end else if (is_local) begin
+        rdata_hold <= local_rdata;
+      end else if (is_enable) begin
+        rdata_hold <= {28'd0, expr_enable};
+      end else begin
+        rdata_hold <= 32'd0;
+      end
     end else if (finish_lane) begin
       rdata_hold <= access_write_q ? 32'd0 : cfg_rdata_q[read_lane_q];
     end
diff -ru a/rtl/top_merge.sv b/rtl/top_merge.sv
--- a/rtl/top_merge.sv
+++ b/rtl/top_merge.sv
@@ -12,7 +12,9 @@
   output logic [63:0]      match_data,
 
   output logic             merge_empty,
-  output logic             record_sent
+  output logic             record_sent,
+
+  input  logic [3:0]       expr_enable
 );
 
   // LANE RECORD REGISTERS
@@ -102,6 +104,21 @@
     end
   end
 
+  // EXPRESSION MASK
+
+  // A record is masked as it leaves its lane buffer. One left with no flag is
+  // dropped there, unless it is a heartbeat, and still frees its entry and
+  // returns its credit.
+  logic [31:0] flag_mask;
+  logic [63:0] send_data;
+  logic        heartbeat;
+  logic        send_record;
+
+  assign flag_mask = {{8{expr_enable[3]}}, {8{expr_enable[2]}}, {8{expr_enable[1]}}, {8{expr_enable[0]}}};
+  assign send_data = {grant_data[63:32], grant_data[31:0] & flag_mask};
+  assign heartbeat = grant_data[61:32] == 30'd0;
+  assign send_record = take_record & ((send_data[31:0] != 32'd0) | heartbeat);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last_q <= '0;
@@ -128,13 +145,13 @@
         skid_valid_q <= 1'b0;
       end
     end else if (output_free) begin
-      match_valid_q <= take_record;
+      match_valid_q <= send_record;
       if (take_record) begin
-        match_data_q <= grant_data;
+        match_data_q <= send_data;
       end
     end else if (take_record) begin
-      skid_valid_q <= 1'b1;
-      skid_data_q <= grant_data;
+      skid_valid_q <= send_record;
+      skid_data_q <= send_data;
     end
   end
 
