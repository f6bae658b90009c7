Testbench change of ECO 1 (expression enable).

A new run, expr_enable, checks EXPR_ENABLE at word address 0x0008 against the reference
model's masked records. Each expression is disabled alone over a dense stream, then all
four, so that only the heartbeat leaves. Seven writes in mid-stream, two of them cut by
reg_rst_n, are checked against the write window while match_ready is held low. The run
then reads every value back, keeps the neighbouring addresses apart, applies each reset
alone, together and at each cycle of a write, checks that START keeps the value, and
measures the workload with expression 0 disabled.

The start run read 0x0008 as unmapped. It now reads 0x0009, since 0x0008 holds
EXPR_ENABLE.

--- a/tb/dse_tb.sv
--- a/tb/dse_tb.sv
+++ b/tb/dse_tb.sv
@@ -12,7 +12,9 @@
   localparam logic [15:0] REG_WORD_COUNT = 16'h0005;
   localparam logic [15:0] REG_RECORD_COUNT = 16'h0006;
   localparam logic [15:0] REG_HOLD_COUNT = 16'h0007;
+  localparam logic [15:0] REG_EXPR_ENABLE = 16'h0008;
   localparam logic [31:0] ID_VALUE = 32'h4453_4501;
+  localparam logic [31:0] ENABLE_RESET = 32'h0000_000F;
 
   // TIMING
 
@@ -33,6 +35,8 @@
   localparam int MAX_WRITES = 512;
   localparam int MAX_WORDS = 4096;
   localparam int MAX_RECORDS = 2048;
+  localparam int MAX_ENABLES = 16;
+  localparam int MAX_MASKED = 16384;
 
   // PORTS
 
@@ -106,6 +110,8 @@
   logic [47:0] table_writes [0:MAX_WRITES-1];
   logic [63:0] stream [0:MAX_WORDS-1];
   logic [63:0] records [0:MAX_RECORDS-1];
+  logic [31:0] enables [0:MAX_ENABLES-1];        // EXPR_ENABLE values of the masked blocks
+  logic [64:0] masked [0:MAX_MASKED-1];          // {sent, record}, a block of case_total a value
   logic [25:0] first_segment;
   int rule_count;
   int table_count;
@@ -114,6 +120,10 @@
   int lane_count [4];
   int lane_base [4];
   int record_total;
+  int enable_count;
+  int case_total;                                // records of the case before masking
+  int case_base [4];
+  int case_count [4];
   int rules;
   int case_rules;                                // rules of each expression in the case
   int rule_slot [4][32];                         // register index of each case rule
@@ -140,6 +150,17 @@
   int lane_next [4];
   int records_received;
 
+  // expression enable window, with the start value as write 0
+  localparam int MAX_WINDOW_WRITES = 16;
+  bit window_on;
+  int window_transfers;
+  int window_writes;
+  logic [63:0] window_data [0:MAX_RECORDS-1];
+  realtime window_time [0:MAX_RECORDS-1];
+  int window_block [0:MAX_WINDOW_WRITES-1];
+  realtime window_request [0:MAX_WINDOW_WRITES-1];
+  realtime window_ack [0:MAX_WINDOW_WRITES-1];
+
   // resets
   int core_low_edges;
   int core_reset_epoch;
@@ -616,6 +637,12 @@
       lane = int'((segment - first_segment) & 26'd3);
       if (stream_epoch != core_reset_epoch) begin
         fail($sformatf("record %h while no stream runs", match_data));
+      end else if (window_on) begin
+        if (window_transfers < MAX_RECORDS) begin
+          window_data[window_transfers] = match_data;
+          window_time[window_transfers] = $realtime;
+        end
+        window_transfers = window_transfers + 1;
       end else if (lane_next[lane] >= lane_count[lane]) begin
         fail($sformatf("record %h beyond the %0d expected for lane %0d", match_data,
                        lane_count[lane], lane));
@@ -1348,7 +1375,7 @@
     // unmapped addresses
     for (int i = 0; i < 6; i++) begin
       logic [15:0] address;
-      address = i == 0 ? 16'h0008 : i == 1 ? 16'h0FFF : i == 2 ? 16'h2000
+      address = i == 0 ? 16'h0009 : i == 1 ? 16'h0FFF : i == 2 ? 16'h2000
               : i == 3 ? 16'h7FFF : i == 4 ? 16'hC000 : 16'hFFFF;
       reg_write_word(address, 32'hFFFF_FFFF);
       reg_expect(address, 32'h0);
@@ -1519,6 +1546,511 @@
     finish_stream();
   endtask
 
+  // EXPRESSION ENABLE
+
+  localparam int WINDOW_WRITES = 7;
+  localparam int SWEEP_EXTRA_CYCLES = 3;
+
+  realtime request_rise;
+  realtime ack_rise;
+
+  always @(posedge reg_req) request_rise = $realtime;
+  always @(posedge reg_ack) ack_rise = $realtime;
+
+  // Loads the model's masked records of the case just loaded, and keeps the case's own
+  // lane lists, since the scoreboard's are rebuilt for each value.
+  task automatic load_masks(input string name);
+    string base;
+    int lines;
+    logic [64:0] entry;
+    base = {case_dir, "/", name};
+    for (int i = 0; i < MAX_ENABLES; i++)
+      enables[i] = '1;
+    $readmemh({base, "_enables.hex"}, enables);
+    enable_count = 0;
+    while (enable_count < MAX_ENABLES && enables[enable_count] < 16)
+      enable_count++;
+    case_total = record_total;
+    for (int lane = 0; lane < 4; lane++) begin
+      case_base[lane] = lane_base[lane];
+      case_count[lane] = lane_count[lane];
+    end
+    lines = enable_count * case_total;
+    if (enable_count == 0 || lines > MAX_MASKED) begin
+      fail({"masks of case ", name, " cannot be read"});
+      finish_bench();
+    end
+    for (int i = 0; i < lines; i++)
+      masked[i] = '0;
+    $readmemh({base, "_masked.hex"}, masked, 0, lines - 1);
+
+    // a missing line reads 0, which matches no record of the case
+    for (int block = 0; block < enable_count; block++)
+      for (int i = 0; i < case_total; i++) begin
+        entry = masked[block * case_total + i];
+        if (entry[63:32] !== records[i][63:32] || (entry[31:0] & ~records[i][31:0]) != 0) begin
+          fail($sformatf("masked record %0d under %h of case %s is %h, the case holds %h", i,
+                         enables[block], name, entry, records[i]));
+          finish_bench();
+        end
+      end
+  endtask
+
+  function automatic int enable_block(input logic [3:0] value);
+    for (int block = 0; block < enable_count; block++)
+      if (enables[block] == 32'(value))
+        return block;
+    return -1;
+  endfunction
+
+  // The scoreboard then expects the case's records as the merge sends them under value.
+  task automatic expect_enabled(input logic [3:0] value, output int dropped);
+    int block;
+    int total;
+    logic [64:0] entry;
+    block = enable_block(value);
+    if (block < 0) begin
+      fail($sformatf("case %s has no records masked under %h", case_name, value));
+      finish_bench();
+    end
+    total = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_base[lane] = total;
+      for (int i = case_base[lane]; i < case_base[lane] + case_count[lane]; i++) begin
+        entry = masked[block * case_total + i];
+        if (entry[64]) begin
+          records[total] = entry[63:0];
+          total++;
+        end
+      end
+      lane_count[lane] = total - lane_base[lane];
+    end
+    record_total = total;
+    dropped = case_total - total;
+  endtask
+
+  // Bits [31:4] of every write are random, and must be ignored.
+  task automatic write_enable(input logic [3:0] value);
+    main_random = advance(main_random);
+    reg_write_word(REG_EXPR_ENABLE, {main_random[31:4], value});
+    reg_expect(REG_EXPR_ENABLE, 32'(value));
+  endtask
+
+  task automatic enable_each();
+    logic [3:0] value;
+    int dropped;
+    for (int expression = 0; expression < 4; expression++) begin
+      value = 4'hF ^ 4'(1 << expression);
+      write_enable(value);
+      expect_enabled(value, dropped);
+      start_stream(0);
+      finish_stream();
+      $display("expr_enable: expression %0d disabled alone, %0d masked records checked, %0d dropped, %s",
+               expression, record_total, dropped, "RECORD_COUNT equal to the records sent");
+    end
+  endtask
+
+  task automatic enable_none();
+    int dropped;
+    write_enable(4'h0);
+    expect_enabled(4'h0, dropped);
+    for (int i = 0; i < record_total; i++)
+      if (records[i][61:0] != 0)
+        fail($sformatf("case %s gives %h with every expression disabled", case_name, records[i]));
+    if (record_total == 0)
+      fail($sformatf("case %s holds no heartbeat", case_name));
+    start_stream(0);
+    finish_stream();
+    $display("expr_enable: every expression disabled, %0d heartbeat sent with flags cleared, %0d dropped, %s",
+             record_total, dropped, "RECORD_COUNT equal to the heartbeats");
+  endtask
+
+  // MID-STREAM WRITES
+
+  // Lowest write, from first to last, whose value drops the case's record index or sends
+  // it as data, or -1.
+  function automatic int window_value(input int index, input int first, input int last,
+                                      input bit sent, input logic [63:0] data);
+    logic [64:0] entry;
+    for (int write = first; write <= last; write++) begin
+      entry = masked[window_block[write] * case_total + index];
+      if (sent ? entry[64] && entry[63:0] === data : !entry[64])
+        return write;
+    end
+    return -1;
+  endfunction
+
+  // A write that a register port reset cuts is read back after the reset. When it was
+  // performed without an acknowledge, the read's acknowledge bounds it.
+  task automatic window_write(input logic [3:0] value, input bit cut);
+    logic [31:0] data;
+    realtime request;
+    realtime ack;
+    bit done;
+    bit performed;
+    int block;
+    block = enable_block(value);
+    if (block < 0) begin
+      fail($sformatf("case %s has no records masked under %h", case_name, value));
+      finish_bench();
+    end
+    main_random = advance(main_random);
+    fork
+      reg_access(1'b1, REG_EXPR_ENABLE, {main_random[31:4], value}, data, done);
+      if (cut) begin
+        wait (reg_req === 1'b1);
+        #(fraction() * 8 * REG_PERIOD_NS);
+        reg_reset_pulse();
+      end
+    join
+    request = request_rise;
+    ack = ack_rise;
+    performed = done;
+    if (cut) begin
+      reg_read_word(REG_EXPR_ENABLE, data);
+      if (!done && ack < request)
+        ack = ack_rise;
+      if (data === 32'(value))
+        performed = 1'b1;
+      else if (done || data !== enables[window_block[window_writes - 1]])
+        fail($sformatf("EXPR_ENABLE reads %h after a write of %h cut by reg_rst_n", data, value));
+    end
+    if (performed) begin
+      window_block[window_writes] = block;
+      window_request[window_writes] = request;
+      window_ack[window_writes] = ack;
+      window_writes++;
+    end
+  endtask
+
+  // Every record is matched, by segment and group, to the next record of its lane that the
+  // case gives, and the records passed over must have been dropped. Each takes the lowest
+  // value that the window and the values already used in its lane allow.
+  task automatic check_window();
+    int next [4];
+    int lowest [4];
+    int after_ack [MAX_WINDOW_WRITES];
+    int lane;
+    int index;
+    int last;
+    int first;
+    int newest;
+    int acked;
+    int found;
+    int dropped;
+    int late;
+    logic [63:0] data;
+    for (int l = 0; l < 4; l++) begin
+      next[l] = case_base[l];
+      lowest[l] = 0;
+    end
+    for (int write = 0; write < MAX_WINDOW_WRITES; write++)
+      after_ack[write] = 0;
+    dropped = 0;
+    late = 0;
+    if (window_transfers > MAX_RECORDS) begin
+      fail($sformatf("%0d records, more than the bench holds", window_transfers));
+      return;
+    end
+
+    for (int transfer = 0; transfer < window_transfers; transfer++) begin
+      data = window_data[transfer];
+      newest = 0;
+      first = 0;
+      acked = 0;
+      for (int write = 1; write < window_writes; write++) begin
+        if (window_request[write] <= window_time[transfer])
+          newest = write;
+        if (window_ack[write] < window_time[transfer]) begin
+          acked = write;
+          if (after_ack[write] >= 2)
+            first = write;
+          after_ack[write]++;
+        end
+      end
+      lane = int'((data[63:38] - first_segment) & 26'd3);
+      last = case_base[lane] + case_count[lane];
+      index = next[lane];
+      while (index < last && masked[index][63:32] !== data[63:32])
+        index++;
+      if (index >= last) begin
+        fail($sformatf("record %h unexpected, repeated or out of order in lane %0d", data, lane));
+        continue;
+      end
+      while (next[lane] < index) begin
+        found = window_value(next[lane], lowest[lane], newest, 1'b0, '0);
+        if (found < 0)
+          fail($sformatf("lane %0d lost %h, which writes %0d to %0d send", lane,
+                         masked[next[lane]][63:0], lowest[lane], newest));
+        else
+          lowest[lane] = found;
+        next[lane]++;
+        dropped++;
+      end
+      if (lowest[lane] > first)
+        first = lowest[lane];
+      found = window_value(index, first, newest, 1'b1, data);
+      if (found < 0) begin
+        fail($sformatf("record %h at %.3f ns fits no value from write %0d to %0d", data,
+                       window_time[transfer], first, newest));
+      end else begin
+        lowest[lane] = found;
+        late += int'(found < acked);
+      end
+      next[lane] = index + 1;
+    end
+
+    for (int l = 0; l < 4; l++)
+      while (next[l] < case_base[l] + case_count[l]) begin
+        found = window_value(next[l], lowest[l], window_writes - 1, 1'b0, '0);
+        if (found < 0)
+          fail($sformatf("lane %0d lost %h at the end of the stream", l, masked[next[l]][63:0]));
+        else
+          lowest[l] = found;
+        next[l]++;
+        dropped++;
+      end
+    $display("expr_enable: %0d records checked against the write windows, %0d dropped, %0d with the old value %s",
+             window_transfers, dropped, late, "after reg_ack");
+  endtask
+
+  // Writes spread over one stream. Even writes find match_ready held low, so records wait
+  // in the merge and the lanes. Odd writes meet a flowing stream. Two are cut by reg_rst_n.
+  task automatic enable_window();
+    logic [3:0] values [WINDOW_WRITES] = '{4'h5, 4'hA, 4'h0, 4'hC, 4'h3, 4'h6, 4'h9};
+    bit cuts [WINDOW_WRITES] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
+    longint limit;
+    int cut_count;
+    write_enable(4'hF);
+    window_block[0] = enable_block(4'hF);
+    window_request[0] = 0.0;
+    window_ack[0] = 0.0;
+    window_writes = 1;
+    window_transfers = 0;
+    window_on = 1'b1;
+    cut_count = 0;
+    ready_mode = READY_MOSTLY;
+    start_stream(0);
+
+    for (int write = 0; write < WINDOW_WRITES; write++) begin
+      wait_words((write + 1) * word_count / (WINDOW_WRITES + 1));
+      if (write % 2 == 0) begin
+        ready_mode = READY_NEVER;
+        repeat (100 + pick(600)) @(negedge clk);
+      end else begin
+        ready_mode = READY_HALF;
+      end
+      window_write(values[write], cuts[write]);
+      cut_count += int'(cuts[write]);
+      repeat (1 + pick(30)) @(negedge clk);
+      ready_mode = READY_MOSTLY;
+    end
+
+    ready_mode = READY_ALWAYS;
+    limit = cycle + 4 * longint'(word_count) + 20000;
+    while (source_index < word_count && cycle < limit)
+      @(negedge clk);
+    if (cycle >= limit)
+      fail($sformatf("%s: %0d of %0d words taken", case_name, source_index, word_count));
+    repeat (400) @(negedge clk);
+    wait_idle();
+    @(negedge clk);
+    count_holds = 1'b0;
+    window_on = 1'b0;
+    reg_expect(REG_WORD_COUNT, 32'(word_count));
+    reg_expect(REG_RECORD_COUNT, 32'(window_transfers));
+    reg_expect(REG_HOLD_COUNT, 32'(holds));
+    $display("expr_enable: %0d writes in mid-stream, %0d cut by reg_rst_n, %0d performed, %0d hold cycles",
+             WINDOW_WRITES, cut_count, window_writes - 1, holds);
+    check_window();
+  endtask
+
+  // REGISTER
+
+  // Each address line flipped from 0x0008 gives ID, a rule word, a table word or an
+  // unmapped address. None of them may reach EXPR_ENABLE, and the unmapped ones read 0.
+  // The table word is written first, since table words have no reset.
+  task automatic enable_register();
+    logic [15:0] address;
+    logic [31:0] saved;
+    for (int value = 0; value < 16; value++)
+      write_enable(4'(value));
+
+    write_enable(4'h5);
+    for (int line = 0; line < 16; line++) begin
+      address = REG_EXPR_ENABLE ^ 16'(1 << line);
+      if (line == 15)
+        reg_write_word(address, 32'h0);
+      reg_read_word(address, saved);
+      reg_write_word(address, 32'hFFFF_FFF0);
+      reg_expect(REG_EXPR_ENABLE, 32'h5);
+      if (line == 3 || line == 12 || line == 15)
+        reg_write_word(address, saved);
+      else
+        reg_expect(address, 32'h0);
+    end
+    reg_write_word(REG_SEG_START, 32'h0000_000A);
+    reg_write_word(REG_CTRL, 32'h0);
+    reg_expect(REG_EXPR_ENABLE, 32'h5);
+    reg_expect(REG_SEG_START, 32'h0000_000A);
+
+    write_enable(4'hF);
+    $display("expr_enable: every value read back with bits [31:4] ignored, %s",
+             "no address one line away reaches it, back to 0xF");
+  endtask
+
+  // RESETS
+
+  // A reset at each clk cycle of an EXPR_ENABLE write, then a read as the first access.
+  // rst_n gives 0xF when reg_ack rose before its release, and the new value otherwise,
+  // since the access is then performed after the release. reg_rst_n keeps the old or the
+  // new value. Both together always give 0xF.
+  task automatic enable_sweep(input reset_kind_t kind);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [3:0] current;
+    logic [3:0] value;
+    realtime begun;
+    realtime length;
+    realtime ack;
+    realtime request;
+    bit done;
+    int steps;
+    int cuts;
+    int written;
+    string label;
+
+    label = kind == RESET_CORE ? "rst_n" : kind == RESET_REG ? "reg_rst_n" : "both resets";
+    current = 4'h6;
+    write_enable(current);
+    begun = $realtime;
+    reg_write_word(REG_EXPR_ENABLE, 32'(current));
+    length = $realtime - begun;
+    steps = int'(length / period_ns) + SWEEP_EXTRA_CYCLES;
+    cuts = 0;
+    written = 0;
+
+    for (int step = 0; step < steps; step++) begin
+      value = current ^ 4'(1 + pick(15));
+      main_random = advance(main_random);
+      fork
+        reg_access(1'b1, REG_EXPR_ENABLE, {main_random[31:4], value}, data, done);
+        begin
+          wait (reg_req === 1'b1);
+          #(step * period_ns + fraction() * period_ns);
+          reset_pulse(kind);
+        end
+      join
+      request = request_rise;
+      ack = ack_rise;
+      while (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
+        @(posedge reg_clk);
+      reg_read_word(REG_EXPR_ENABLE, data);
+
+      case (kind)
+        RESET_CORE: expected = ack > request && ack < core_release ? ENABLE_RESET : 32'(value);
+        RESET_REG: expected = 32'(value);
+        default: expected = ENABLE_RESET;
+      endcase
+      cuts += int'(!done);
+      written += int'(data === 32'(value));
+      if (data !== expected && !(kind == RESET_REG && !done && data === 32'(current)))
+        fail($sformatf("%s at step %0d of a write of %h left EXPR_ENABLE at %h, expected %h", label,
+                       step, value, data, expected));
+      current = data[3:0];
+    end
+    $display("expr_enable: %s at each of %0d clk cycles of a write of %.1f ns, %0d cut, %0d left the new value",
+             label, steps, length, cuts, written);
+  endtask
+
+  task automatic enable_resets();
+    int dropped;
+
+    // each reset alone and both, then a read in the first reg_clk cycle after
+    write_enable(4'h6);
+    core_reset_pulse();
+    reg_expect(REG_EXPR_ENABLE, ENABLE_RESET);
+    write_enable(4'h9);
+    reg_reset_pulse();
+    reg_expect(REG_EXPR_ENABLE, 32'h9);
+    write_enable(4'h3);
+    both_reset_pulse();
+    reg_expect(REG_EXPR_ENABLE, ENABLE_RESET);
+    $display("expr_enable: rst_n sets 0xF, reg_rst_n keeps 0x9, both set 0xF");
+
+    enable_sweep(RESET_CORE);
+    enable_sweep(RESET_REG);
+    enable_sweep(RESET_BOTH);
+
+    // rst_n in mid-stream
+    load_rules();
+    write_enable(4'h6);
+    expect_enabled(4'h6, dropped);
+    start_stream(0);
+    wait_words(300 + pick(600));
+    #(fraction() * period_ns);
+    core_reset_pulse();
+    reg_expect(REG_EXPR_ENABLE, ENABLE_RESET);
+    $display("expr_enable: rst_n at word %0d of a stream sets 0xF", words_accepted);
+
+    // START keeps the value, for the stream it starts and after it
+    load_rules();
+    write_enable(4'hA);
+    expect_enabled(4'hA, dropped);
+    start_stream(0);
+    reg_expect(REG_EXPR_ENABLE, 32'hA);
+    finish_stream();
+    reg_expect(REG_EXPR_ENABLE, 32'hA);
+    $display("expr_enable: START keeps 0xA, %0d masked records checked, %0d dropped", record_total,
+             dropped);
+  endtask
+
+  // THROUGHPUT
+
+  // Expression 0 disabled drops most of the workload's records, and the merge spends a
+  // cycle on each of them.
+  task automatic enable_throughput();
+    int dropped;
+    int first;
+    real rate;
+    load_case("workload");
+    load_masks("workload");
+    load_rules();
+    load_tables();
+    write_enable(4'hE);
+    expect_enabled(4'hE, dropped);
+    ready_mode = READY_MOSTLY;
+    start_stream(0);
+    wait_words(WINDOW_START_WORD);
+    first = words_accepted;
+    repeat (WINDOW_CYCLES) @(negedge clk);
+    rate = real'(words_accepted - first) * 4.0 * 480.0 / 512.0 / real'(WINDOW_CYCLES);
+    $display("FIGURE masked_new_symbols_per_cycle %.4f", rate);
+    if (rate < REQUIRED_RATE) begin
+      errors = errors + 1;
+      $error("expr_enable: %.4f new symbols per cycle with expression 0 disabled, below %.2f", rate,
+             REQUIRED_RATE);
+    end
+    finish_stream();
+    $display("expr_enable: workload with expression 0 disabled, %.4f new symbols per cycle, %s",
+             rate, $sformatf("%0d records checked, %0d dropped", record_total, dropped));
+  endtask
+
+  task automatic run_expr_enable();
+    reg_expect(REG_EXPR_ENABLE, ENABLE_RESET);
+    load_case("enable");
+    load_masks("enable");
+    load_rules();
+    load_tables();
+    ready_mode = READY_MOSTLY;
+    enable_each();
+    enable_none();
+    enable_window();
+    enable_register();
+    enable_resets();
+    enable_throughput();
+  endtask
+
   // MAIN
 
   initial begin : main
@@ -1561,6 +2093,13 @@
     stall_cycle = 0;
     traffic_on = 1'b0;
     traffic_count = 0;
+    window_on = 1'b0;
+    window_transfers = 0;
+    window_writes = 0;
+    enable_count = 0;
+    case_total = 0;
+    request_rise = 0.0;
+    ack_rise = 0.0;
     pass_samples = 0;
     last_valid_stalled = 1'b0;
     last_match_data = '0;
@@ -1617,6 +2156,7 @@
       "start": run_start();
       "heartbeat": run_heartbeat();
       "stall_resume": run_stall_resume();
+      "expr_enable": run_expr_enable();
       default: fail({"no run named ", test_name});
     endcase
     finish_bench();
