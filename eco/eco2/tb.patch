diff -u a/tb/dse_tb.sv b/tb/dse_tb.sv
--- a/tb/dse_tb.sv
+++ b/tb/dse_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [15:0] REG_RECORD_COUNT = 16'h0006;
   localparam logic [15:0] REG_HOLD_COUNT = 16'h0007;
   localparam logic [15:0] REG_EXPR_ENABLE = 16'h0008;
-  localparam logic [31:0] ID_VALUE = 32'h4453_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4453_4502;
   localparam logic [31:0] ENABLE_RESET = 32'h0000_000F;
 
   // TIMING
@@ -1119,7 +1119,7 @@
     #(fraction() * period_ns);
     core_reset_pulse();
     reg_expect(table_writes[0][47:32] | 16'h3000, table_writes[0][31:0]);
-    reg_expect(REG_STATUS, 32'h2, 32'h3);
+    reg_expect(REG_STATUS, 32'h2, 32'hB);
     reg_expect(REG_SEG_START, 32'h0);
     reg_expect(REG_WORD_COUNT, 32'h0);
     check_rules_cleared();
@@ -1205,7 +1205,7 @@
       while (reg_rst_n !== 1'b1)
         @(posedge reg_clk);
       check_table_entry(pick(table_count), pick(4));
-      reg_expect(REG_STATUS, 32'h2, 32'h3);
+      reg_expect(REG_STATUS, 32'h2, 32'hB);
       check_rules_cleared();
       check_tables(4);
       load_rules();
@@ -1606,7 +1606,7 @@
     // restart after the drain, with the SEG_START written during the last stream
     load_case("start_b");
     start_stream(0, 1'b0);
-    reg_expect(REG_STATUS, 32'h1, 32'h5);
+    reg_expect(REG_STATUS, 32'h1, 32'hD);
 
     // a drained stream goes on at the next pair without a new START
     resume_stream(2 * 256);
@@ -2630,7 +2630,7 @@
     case (name)
       "workload", "random", "dense", "table_access", "reset_core", "reset_reg", "reset_both",
       "backpressure", "start", "heartbeat", "stall_resume", "expr_enable", "rule_registers",
-      "rule_classes", "heartbeat_bits": return 1'b1;
+      "rule_classes", "heartbeat_bits", "match_stall": return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
@@ -2652,6 +2652,7 @@
       "rule_registers": run_rule_registers();
       "rule_classes": run_rule_classes();
       "heartbeat_bits": run_heartbeat_bits();
+      "match_stall": run_match_stall();
       default: fail({"no run named ", test_name});
     endcase
   endtask
@@ -2704,6 +2705,268 @@
     end
   endtask
 
+  // MATCH STALL
+
+  localparam logic [25:0] STALL_SEGMENT = 26'h3F0;
+  localparam int TRIAL_READ_CLK_CYCLES = 5;           // clk side of a STATUS read
+  localparam int TRIAL_READ_REG_EDGES = 4;            // reg_clk side of a STATUS read
+  localparam int TRIAL_SPARE_EDGES = 5;               // read starts beyond a read's own span
+  localparam int TRIAL_LIMIT = 4000;                  // clk cycles from the stream to its record
+
+  int trial_shifts;                                   // clk cycles in a reg_clk period
+  int trial_edges;                                    // read starts swept around the stall
+
+  int stall_cycles = 0;
+  realtime stall_end = 0.0;
+  realtime trial_edge = 0.0;
+  int trial_early;
+  int trial_late;
+  int trial_between;
+  int trial_reported;
+  realtime early_margin;                             // closest stall end before a read's sample
+  realtime late_margin;                              // closest stall start after a read's reg_ack
+
+  // The stream is shifted by every clk cycle of a reg_clk period. The read starts span a
+  // read, whose clk side is the request synchroniser with its phase and two cycles to the
+  // acknowledge, and whose reg_clk side is the edge that takes it, the acknowledge
+  // synchroniser and reg_ack, with three more starts before the stall and two after it.
+  task automatic derive_trial_windows();
+    trial_shifts = periods_up(REG_PERIOD_NS, period_ns);
+    trial_edges = TRIAL_READ_REG_EDGES + periods_up(TRIAL_READ_CLK_CYCLES * period_ns, REG_PERIOD_NS)
+                  + TRIAL_SPARE_EDGES;
+    $display("dse_tb: match stall windows: trial shifts %0d, trial edges %0d", trial_shifts,
+             trial_edges);
+  endtask
+
+  // cycles with match_valid 1 and match_ready 0, and the end of the last one
+  always @(posedge clk) begin : stall_count
+    if (checks_on && match_valid === 1'b1 && match_ready === 1'b0) begin
+      stall_cycles = stall_cycles + 1;
+      stall_end = $realtime;
+    end
+  end
+
+  task automatic wait_record(input string label);
+    longint limit;
+    limit = cycle + TRIAL_LIMIT;
+    while (match_valid !== 1'b1 && cycle < limit)
+      @(negedge clk);
+    if (check(match_valid !== 1'b1)) begin
+      fail($sformatf("%s: no record within %0d cycles", label, TRIAL_LIMIT));
+      finish_bench();
+    end
+  endtask
+
+  // match_ready rises in the cycle after the first record appears, so exactly one cycle stalls
+  task automatic one_stall(input string label);
+    wait_record(label);
+    ready_mode = READY_ALWAYS;
+  endtask
+
+  // START with match_ready low and no word offered, then a STATUS read that must show the
+  // flag cleared
+  task automatic trial_start();
+    reg_write_word(REG_SEG_START, 32'(first_segment));
+    arm_scoreboard();
+    @(negedge clk);
+    source_on = 1'b0;
+    source_restart = 1'b1;
+    started_epoch = core_reset_epoch;
+    ready_mode = READY_NEVER;
+    reg_write_word(REG_CTRL, 32'h1);
+    reg_expect(REG_STATUS, 32'h1, 32'hD);
+    trial_edge = $realtime;
+  endtask
+
+  task automatic finish_trial(input string label, input logic [31:0] status, input int stalls);
+    longint limit;
+    limit = cycle + 4 * longint'(word_count) + TRIAL_LIMIT;
+    while ((source_index < word_count || lanes_done() < 4) && cycle < limit)
+      @(negedge clk);
+    if (check(cycle >= limit))
+      fail($sformatf("%s: %0d of %0d words taken, %0d records", label, source_index, word_count,
+                     records_received));
+    wait_idle();
+    reg_expect(REG_STATUS, status);
+    if (check(stall_cycles != stalls))
+      fail($sformatf("%s: %0d stall cycles, expected %0d", label, stall_cycles, stalls));
+  endtask
+
+  // One stall cycle in the built case. With lead 0 or more a STATUS read starts at the
+  // lead-th reg_clk edge after the START's read, and is judged against the read window.
+  // The stream waits shift clk cycles, which moves the stall against the reg_clk edges.
+  task automatic stall_trial(input string label, input int shift, input int lead, input int end_word);
+    logic [31:0] status;
+    realtime sampled;
+    realtime acknowledged;
+    realtime stall_begin;
+    longint limit;
+    int stalls;
+    trial_start();
+    stalls = stall_cycles;
+    fork
+      begin
+        repeat (shift) @(negedge clk);
+        words_accepted = 0;
+        offer_stream(end_word, 0);
+        one_stall(label);
+      end
+      if (lead >= 0) begin
+        repeat (lead) @(negedge reg_clk);
+        reg_read_word(REG_STATUS, status);
+        sampled = request_rise + REG_PERIOD_NS;
+        acknowledged = ack_rise;
+      end
+    join
+    @(negedge clk);
+    limit = cycle + 4 * longint'(word_count) + TRIAL_LIMIT;
+    while (source_index < end_word && cycle < limit)
+      @(negedge clk);
+    if (check(stall_cycles != stalls + 1))
+      fail($sformatf("%s: %0d stall cycles, expected one", label, stall_cycles - stalls));
+
+    // window of the read
+    if (lead >= 0) begin
+      stall_begin = stall_end - period_ns;
+      if (check((status & 32'hFFFF_FFF5) !== 32'h1))
+        fail($sformatf("%s: STATUS %h during a stream", label, status));
+      if (stall_end < sampled) begin
+        trial_early++;
+        if (sampled - stall_end < early_margin)
+          early_margin = sampled - stall_end;
+        if (check(!status[3]))
+          fail($sformatf("%s: stall cycle ended at %.3f ns, reg_req sampled at %.3f ns, STATUS %h",
+                         label, stall_end, sampled, status));
+      end else if (stall_begin > acknowledged) begin
+        trial_late++;
+        if (stall_begin - acknowledged < late_margin)
+          late_margin = stall_begin - acknowledged;
+        if (check(status[3]))
+          fail($sformatf("%s: stall cycle began at %.3f ns, reg_ack rose at %.3f ns, STATUS %h",
+                         label, stall_begin, acknowledged, status));
+      end else begin
+        trial_between++;
+        trial_reported += int'(status[3]);
+      end
+    end
+
+    if (end_word >= word_count)
+      finish_trial(label, 32'hB, stalls + 1);
+  endtask
+
+  // The first trial finds the stall's distance from the START's read. The others move the
+  // read start over the reg_clk edges around it, each at every clk offset of the stream
+  // within a reg_clk period, so that reads begin both after the stall and before it.
+  task automatic stall_window();
+    int base;
+    trial_early = 0;
+    trial_late = 0;
+    trial_between = 0;
+    trial_reported = 0;
+    early_margin = 1.0e9;
+    late_margin = 1.0e9;
+    clear_marks();
+    marked[0][0] = 1'b1;
+    build_stall_case("stall window", STALL_SEGMENT, 1);
+    stall_trial("stall window", 0, -1, word_count);
+    base = int'($floor((stall_end - trial_edge) / REG_PERIOD_NS));
+    for (int lead = base - trial_edges + 2; lead <= base + 1; lead++)
+      for (int shift = 0; shift < trial_shifts; shift++)
+        stall_trial($sformatf("stall window, lead %0d, shift %0d", lead, shift), shift, lead,
+                    word_count);
+    if (check(trial_early == 0 || trial_late == 0))
+      fail($sformatf("stall window: %0d reads after the stall and %0d before it", trial_early,
+                     trial_late));
+    $display("match_stall: %0d reads after a single stall cycle, %0d before it, %0d within the window (%0d reported)",
+             trial_early, trial_late, trial_between, trial_reported);
+    $display("match_stall: closest stall %.3f ns before reg_req was sampled, %.3f ns after reg_ack rose",
+             early_margin, late_margin);
+  endtask
+
+  // A START while the second segment pair is partly taken is ignored and keeps the flag.
+  task automatic stall_ignored_start();
+    int stalls;
+    clear_marks();
+    marked[0][0] = 1'b1;
+    build_stall_case("ignored START", STALL_SEGMENT + 26'h10, 2);
+    stall_trial("ignored START", 0, -1, 256 + 100);
+    stalls = stall_cycles;
+    reg_write_word(REG_CTRL, 32'h1);
+    reg_expect(REG_STATUS, 32'hD);
+    resume_stream(word_count);
+    finish_trial("ignored START", 32'hF, stalls);
+    $display("match_stall: START while not idle sets START_IGNORED and keeps MATCH_STALL");
+  endtask
+
+  // Each reset while records wait with match_ready low, then STATUS in the first reg_clk
+  // cycle after it.
+  task automatic stall_resets();
+    clear_marks();
+    for (int group = 0; group < 16; group++)
+      marked[0][group] = 1'b1;
+    build_stall_case("stall resets", STALL_SEGMENT + 26'h20, 1);
+    trial_start();
+    words_accepted = 0;
+    offer_stream(word_count, 0);
+    wait_record("stall resets");
+    repeat (40 + pick(40)) @(negedge clk);
+    #(fraction() * period_ns);
+    reg_reset_pulse();
+    reg_expect(REG_STATUS, 32'h9);
+    reg_expect(REG_ID, ID_VALUE);
+    #(fraction() * period_ns);
+    core_reset_pulse();
+    reg_expect(REG_STATUS, 32'h2);
+    @(negedge clk);
+    source_on = 1'b0;
+    ready_mode = READY_ALWAYS;
+    $display("match_stall: reg_rst_n in a stall keeps the flag, rst_n clears it");
+
+    // both resets after a stall
+    load_mark_tables();
+    clear_marks();
+    marked[0][0] = 1'b1;
+    build_stall_case("both resets", STALL_SEGMENT + 26'h30, 1);
+    stall_trial("both resets", 0, -1, word_count);
+    both_reset_pulse();
+    reg_expect(REG_STATUS, 32'h2);
+    $display("match_stall: both resets clear the flag");
+  endtask
+
+  // The dense case at full rate with match_ready held high never stalls.
+  task automatic stall_free_stream();
+    int stalls;
+    load_case("dense");
+    load_rules();
+    load_tables();
+    ready_mode = READY_ALWAYS;
+    stalls = stall_cycles;
+    start_stream(0);
+    fork
+      measure("match_stall", 1'b0);
+      begin
+        wait_words(1024);
+        reg_expect(REG_STATUS, 32'h1, 32'hB);
+      end
+    join
+    finish_stream();
+    reg_expect(REG_STATUS, 32'h3);
+    if (check(stall_cycles != stalls))
+      fail($sformatf("match_stall: %0d stall cycles with match_ready high", stall_cycles - stalls));
+  endtask
+
+  task automatic run_match_stall();
+    reg_expect(REG_STATUS, 32'h2);
+    load_mark_tables();
+    stall_window();
+    stall_ignored_start();
+    reg_reset_pulse();
+    reg_expect(REG_STATUS, 32'hF);
+    $display("match_stall: reg_rst_n alone keeps STATUS at %h", 32'hF);
+    stall_resets();
+    stall_free_stream();
+  endtask
+
   // MAIN
 
   initial begin : main
@@ -2777,6 +3040,7 @@
     end
 
     derive_windows();
+    derive_trial_windows();
     run_clocks();
     foreach (tests[i]) begin
       test_name = tests[i];
