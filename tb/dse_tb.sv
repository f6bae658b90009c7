module dse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PARAMS = 16'h0001;
  localparam logic [15:0] REG_CTRL = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_SEG_START = 16'h0004;
  localparam logic [15:0] REG_WORD_COUNT = 16'h0005;
  localparam logic [15:0] REG_RECORD_COUNT = 16'h0006;
  localparam logic [15:0] REG_HOLD_COUNT = 16'h0007;
  localparam logic [15:0] REG_EXPR_ENABLE = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h4453_4502;
  localparam logic [31:0] ENABLE_RESET = 32'h0000_000F;

  // TIMING

  localparam real REG_PERIOD_NS = 25.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 12;
  localparam int ACCESS_TIMEOUT = 400;           // reg_clk cycles
  localparam real WATCHDOG_NS = 1500000.0;
  localparam int WINDOW_CYCLES = 4 * 512;        // four segment periods
  localparam int WINDOW_START_WORD = 512;
  localparam int READ_TAKE_EDGES = 3;            // clk edges from the request level to the take
  localparam int ACCESS_CLK_CYCLES = 15;         // longest access, as the reg_rst_n minimum counts it
  localparam int ACCESS_REG_CYCLES = 3;
  localparam int IDLE_WORD_EDGE = 3;             // reg_clk edges to the first STATUS read
  localparam int IDLE_WORD_BEFORE = 6;           // last words swept, in clk cycles around the
  localparam int IDLE_WORD_AFTER = 1;            // reg_clk edge that takes the first read
  localparam int IDLE_RECORD_CYCLES = 531;       // to the reg_clk edge that takes the second read

  // Counts of one clock's periods in a time are rounded by an explicit rule. A count within
  // 0.1% of a whole number is taken as that number, since the stated periods are rounded
  // (25 / 8.333 = 3.0001 must give 3).
  localparam real PERIOD_TOLERANCE = 0.001;

  function automatic int periods_up(input real span_ns, input real period);
    return int'($ceil(span_ns / period * (1.0 - PERIOD_TOLERANCE)));
  endfunction

  function automatic int periods_down(input real span_ns, input real period);
    return int'($floor(span_ns / period * (1.0 + PERIOD_TOLERANCE)));
  endfunction

  // CASE STORAGE

  localparam int MAX_WRITES = 512;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_ENABLES = 16;
  localparam int MAX_MASKED = 16384;

  // PORTS

  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic mem_valid;
  logic mem_ready;
  logic [63:0] mem_data;
  logic match_valid;
  logic match_ready;
  logic [63:0] match_data;
  logic [143:0] pass_in;
  logic [143:0] pass_out;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  dse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .mem_valid(mem_valid),
    .mem_ready(mem_ready),
    .mem_data(mem_data),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_data(match_data),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE

  string test_list;
  string test_name;
  string case_dir;
  int seed;
  real period_ns;
  real reg_phase_ns;
  int errors;
  int checks;
  bit checks_on;

  logic [31:0] main_random;
  logic [31:0] source_random;
  logic [31:0] sink_random;
  logic [31:0] pass_random;
  logic [31:0] traffic_random;

  string case_name;
  logic [31:0] header [0:8];
  logic [47:0] rule_writes [0:MAX_WRITES-1];
  logic [47:0] table_writes [0:MAX_WRITES-1];
  logic [63:0] stream [0:MAX_WORDS-1];
  logic [63:0] records [0:MAX_RECORDS-1];
  logic [31:0] enables [0:MAX_ENABLES-1];        // EXPR_ENABLE values of the masked blocks
  logic [64:0] masked [0:MAX_MASKED-1];          // {sent, record}, a block of case_total a value
  logic [25:0] first_segment;
  int rule_count;
  int table_count;
  int word_count;
  int free_state;
  int lane_count [4];
  int lane_base [4];
  int record_total;
  int enable_count;
  int case_total;                                // records of the case before masking
  int case_base [4];
  int case_count [4];
  int rules;
  int case_rules;                                // rules of each expression in the case
  int rule_slot [4][32];                         // register index of each case rule
  bit slot_live [4][32];                         // may hold an enabled rule
  int live_epoch;                                // core reset that last cleared the rules

  // memory controller
  bit source_on;
  bit source_restart;
  int source_index;
  int source_end;
  int source_gap;
  int words_accepted;
  bit count_holds;
  int holds;

  // match sink
  typedef enum int {READY_ALWAYS, READY_MOSTLY, READY_HALF, READY_BURSTS, READY_NEVER} ready_mode_t;
  ready_mode_t ready_mode;
  int burst_left;

  // scoreboard
  int stream_epoch;
  int lane_next [4];
  int records_received;

  // expression enable window, with the start value as write 0
  localparam int MAX_WINDOW_WRITES = 16;
  bit window_on;
  int window_transfers;
  int window_writes;
  logic [63:0] window_data [0:MAX_RECORDS-1];
  realtime window_time [0:MAX_RECORDS-1];
  int window_block [0:MAX_WINDOW_WRITES-1];
  realtime window_request [0:MAX_WINDOW_WRITES-1];
  realtime window_ack [0:MAX_WINDOW_WRITES-1];

  // resets
  int core_low_edges;
  int core_reset_epoch;
  int started_epoch;
  int reg_low_edges;
  int reg_reset_epoch;
  int request_epoch;

  // throughput and activity
  localparam real REQUIRED_RATE = 3.75;
  bit half_toggle;
  longint cycle;

  // windows derived from both periods
  int idle_first_offset;                         // clk cycles swept for the last word
  int idle_last_offset;
  int idle_record_edge;                          // reg_clk edges to the second STATUS read
  int cut_edges;                                 // reg_clk cycles in which a reset cuts a write

  // PRNG

  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int pick(input int limit);
    main_random = advance(main_random);
    return int'(main_random % limit);
  endfunction

  function automatic real fraction();
    main_random = advance(main_random);
    return real'(main_random % 997 + 1) / 999.0;
  endfunction

  // REPORTING

  // counts one check and returns its failing condition
  function automatic bit check(input bit failing);
    checks = checks + 1;
    return failing;
  endfunction

  // A failure ends the run with the test that it belongs to.
  task automatic finish_bench();
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $fatal(1, "BENCH FAIL");
  endtask

  task automatic finish_test();
    if (errors > 0)
      finish_bench();
    $display("BENCH PASS %s: %0d checks, ends at %.3f ns", test_name, checks, $realtime);
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL at %.3f ns: %s", $realtime, message);
    if (errors >= 10)
      finish_bench();
  endtask

  // CLOCKS

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    cycle = 0;
  end

  task automatic run_clocks();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  endtask

  // CASE FILES

  // Cases that share a stream and tables name the case that holds them.
  task automatic load_case(input string name, input string data_name = "");
    string base;
    string data;
    int total;
    base = {case_dir, "/", name};
    data = data_name == "" ? base : {case_dir, "/", data_name};
    case_name = name;
    for (int i = 0; i < 9; i++)
      header[i] = '1;
    $readmemh({base, "_header.hex"}, header);
    first_segment = header[0][25:0];
    rule_count = int'(header[1]);
    table_count = int'(header[2]);
    word_count = int'(header[3]);
    free_state = int'(header[8]);
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_count[lane] = int'(header[4 + lane]);
      lane_base[lane] = total;
      total = total + lane_count[lane];
    end
    record_total = total;
    case_rules = rule_count / 8;
    if (check($isunknown(header[8]) || rule_count % 8 != 0 || case_rules < 8 || case_rules > 24 || rule_count > MAX_WRITES || table_count > MAX_WRITES
        || word_count <= 0 || word_count > MAX_WORDS || word_count % 256 != 0
        || total > MAX_RECORDS || free_state > 61 || header[0][31:26] != 0)) begin
      fail({"case ", name, " cannot be read"});
      finish_bench();
    end
    $readmemh({base, "_rules.hex"}, rule_writes, 0, rule_count - 1);
    $readmemh({data, "_tables.hex"}, table_writes, 0, table_count - 1);
    $readmemh({data, "_stream.hex"}, stream, 0, word_count - 1);
    if (total > 0)
      $readmemh({base, "_records.hex"}, records, 0, total - 1);
    if (check($isunknown(rule_writes[rule_count - 1]) || $isunknown(table_writes[table_count - 1])
        || $isunknown(stream[word_count - 1]) || (total > 0 && $isunknown(records[total - 1])))) begin
      fail({"case ", name, " is incomplete"});
      finish_bench();
    end
  endtask

  // REGISTER PORT HOST

  realtime host_edge;
  realtime ack_seen;

  // Returns done = 0 when a register port reset cut the access. The host then drops
  // reg_req, as a host in the same reset domain would.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    if ($realtime != host_edge)
      @(posedge reg_clk);
    while (reg_rst_n !== 1'b1)
      @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    request_epoch = reg_reset_epoch;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (check(waited > ACCESS_TIMEOUT)) begin
        fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
        finish_bench();
      end
    end
    read_data = reg_rdata;
    ack_seen = $realtime;
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack === 1'b0) begin
        host_edge = $realtime;
        break;
      end
      waited++;
      if (check(waited > ACCESS_TIMEOUT)) begin
        fail($sformatf("reg_ack stays high after %s of %h", write ? "write" : "read", address));
        finish_bench();
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (check(!done))
      fail($sformatf("write of %h cut by a reset", address));
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (check(!done))
      fail($sformatf("read of %h cut by a reset", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read_word(address, data);
    if (check((data & mask) !== (expected & mask)))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  function automatic logic [15:0] table_address(input int expression, input int word, input int half,
                                                input int lane);
    return 16'h8000 | 16'(lane << 12) | 16'(expression << 10) | 16'(word << 1) | 16'(half);
  endfunction

  function automatic logic [15:0] rule_address(input int expression, input int rule, input int half,
                                               input int lane);
    return 16'h1000 | 16'(lane << 10) | 16'(expression << 6) | 16'(rule << 1) | 16'(half);
  endfunction

  // reads a loaded table half from one lane, by its index in the case's table writes
  task automatic check_table_entry(input int index, input int lane);
    logic [15:0] address;
    address = table_writes[index][47:32] | 16'(lane << 12);
    reg_expect(address, table_writes[index][31:0]);
  endtask

  // CONFIGURATION

  // register address of a case's rule word under the current placement
  function automatic logic [15:0] placed_rule(input int index, input int lane);
    logic [15:0] address;
    int expression;
    address = rule_writes[index][47:32];
    expression = int'(address[7:6]);
    return rule_address(expression, rule_slot[expression][address[5:1]], int'(address[0]), lane);
  endfunction

  // rule registers that may be enabled, forgotten at each core reset
  function automatic void note_live(input int expression, input int index);
    if (live_epoch != core_reset_epoch)
      for (int e = 0; e < 4; e++)
        for (int i = 0; i < 32; i++)
          slot_live[e][i] = 1'b0;
    live_epoch = core_reset_epoch;
    if (index >= 0)
      slot_live[expression][index] = 1'b1;
  endfunction

  // Each load spreads the case's eight rules over a new increasing set of the RULES
  // registers and disables the rest, which keeps every classification and exercises
  // every rule register across the runs.
  task automatic load_rules();
    int needed;
    note_live(0, -1);
    if (check(case_rules != 8 && case_rules != rules)) begin
      fail($sformatf("case %s has %0d rules an expression, RULES is %0d", case_name, case_rules,
                     rules));
      finish_bench();
    end
    for (int expression = 0; expression < 4; expression++) begin
      needed = case_rules;
      for (int index = 0; index < rules; index++)
        if (pick(rules - index) < needed) begin
          rule_slot[expression][case_rules - needed] = index;
          needed--;
        end
    end
    for (int i = 0; i < rule_count; i++)
      reg_write_word(placed_rule(i, 0), rule_writes[i][31:0]);
    for (int expression = 0; expression < 4; expression++)
      for (int index = 0; index < rules; index++) begin
        bit placed;
        placed = 1'b0;
        for (int rule = 0; rule < case_rules; rule++)
          placed = placed || rule_slot[expression][rule] == index;
        if (slot_live[expression][index] && !placed)
          reg_write_word(rule_address(expression, index, 1, 0), 32'h0);
        slot_live[expression][index] = placed;
      end
  endtask

  task automatic load_tables();
    for (int i = 0; i < table_count; i++)
      reg_write_word(table_writes[i][47:32], table_writes[i][31:0]);
  endtask

  task automatic check_tables(input int count);
    for (int i = 0; i < count; i++)
      check_table_entry(pick(table_count), i % 4);
  endtask

  task automatic check_rules_cleared();
    for (int expression = 0; expression < 4; expression++) begin
      reg_expect(rule_address(expression, pick(rules), 0, expression), 32'h0);
      reg_expect(rule_address(expression, rule_slot[expression][pick(case_rules)], 1,
                              3 - expression), 32'h0);
    end
  endtask

  // Every rule register of every lane takes an enabled word that no symbol hits, then
  // a core reset must clear them all. Symbol FFFF would need shift valid in
  // Test-Logic-Reset, which never occurs.
  task automatic check_rule_reset();
    for (int expression = 0; expression < 4; expression++)
      for (int index = 0; index < rules; index++) begin
        note_live(expression, index);
        reg_write_word(rule_address(expression, index, 0, 0), 32'hFFFF_FFFF);
        reg_write_word(rule_address(expression, index, 1, 0), 32'hFFFF_FFFF);
      end
    reg_expect(rule_address(0, rules - 1, 1, 3), 32'h8000_0007);
    core_reset_pulse();
    for (int lane = 0; lane < 4; lane++)
      for (int expression = 0; expression < 4; expression++)
        for (int index = 0; index < rules; index++)
          for (int half = 0; half < 2; half++)
            reg_expect(rule_address(expression, index, half, lane), 32'h0);
  endtask

  task automatic identify();
    logic [31:0] params;
    reg_expect(REG_ID, ID_VALUE);
    reg_read_word(REG_PARAMS, params);
    rules = int'(params[7:0]);
    if (check(rules < 8 || rules > 24 || params[11:8] != 4 || params[15:12] != 4))
      fail($sformatf("PARAMS reads %h", params));
  endtask

  // RESETS

  realtime core_release;

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    core_release = $realtime;
  endtask

  task automatic reg_reset_pulse();
    reg_rst_n = 1'b0;
    #(REG_RESET_CYCLES * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse();
      reg_reset_pulse();
    join
  endtask

  // both resets at their minimum length after a short released start, then the first access
  task automatic power_on();
    // Both resets are first held released for three reg_clk cycles, so that every reset net inside
    // falls once whatever value it powers up with. A two-state simulation sees an asynchronous clear
    // only on its falling edge, and the rule registers behind stopped clock gates would keep their
    // start values.
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(3 * REG_PERIOD_NS);
    fork
      core_reset_pulse();
      reg_reset_pulse();
      begin
        #(4 * REG_PERIOD_NS + 3 * period_ns);
        checks_on = 1'b1;
      end
    join
    identify();
  endtask

  // DERIVED WINDOWS

  // The first STATUS read of the start run is taken at a reg_clk edge, so the last word of
  // its segment pair is swept in clk cycles around that edge. The second read stands for a
  // point in the lanes' search and is moved to the last reg_clk edge before it.
  task automatic derive_windows();
    int word_cycles;
    word_cycles = periods_down((IDLE_WORD_EDGE + 1) * REG_PERIOD_NS, period_ns);
    idle_first_offset = word_cycles - IDLE_WORD_BEFORE;
    idle_last_offset = word_cycles + IDLE_WORD_AFTER;
    idle_record_edge = periods_down(IDLE_RECORD_CYCLES * period_ns, REG_PERIOD_NS) - 1;
    cut_edges = periods_up(ACCESS_CLK_CYCLES * period_ns + ACCESS_REG_CYCLES * REG_PERIOD_NS,
                           REG_PERIOD_NS);
    $display("dse_tb: windows at clk %.3f ns: idle word edge %0d, idle offsets %0d to %0d, %s",
             period_ns, IDLE_WORD_EDGE, idle_first_offset, idle_last_offset,
             $sformatf("idle record edge %0d, write cut within %0d reg_clk cycles", idle_record_edge,
                       cut_edges));
  endtask

  // The clk cycle whose state a register read reports. The clk side takes the request
  // after its two-flop synchroniser and samples its registers one cycle later, so the
  // state after the third clk edge that follows the reg_clk edge taking the request.
  task automatic read_sample(output longint sampled);
    wait (reg_req === 1'b1);
    @(posedge reg_clk);
    repeat (READ_TAKE_EDGES) @(posedge clk);
    @(negedge clk);
    sampled = cycle;
  endtask

  // MEMORY CONTROLLER

  always @(posedge clk) begin : controller
    int index;
    bit hold;
    cycle = cycle + 1;
    index = source_index;
    hold = mem_valid && !mem_ready;
    if (mem_valid === 1'b1 && mem_ready === 1'b1) begin
      index = index + 1;
      words_accepted = words_accepted + 1;
    end
    if (count_holds && mem_valid === 1'b1 && mem_ready === 1'b0)
      holds = holds + 1;
    if (source_restart) begin
      index = 0;
      hold = 1'b0;
      source_restart = 1'b0;
    end
    source_index = index;
    source_random = advance(source_random);
    if (!hold) begin
      if (source_on && index < source_end && int'(source_random % 100) >= source_gap) begin
        mem_valid <= 1'b1;
        mem_data <= stream[index];
      end else begin
        mem_valid <= 1'b0;
        mem_data <= {source_random, advance(source_random)};
      end
    end
  end

  // MATCH SINK

  always @(posedge clk) begin : sink
    sink_random = advance(sink_random);
    case (ready_mode)
      READY_ALWAYS: match_ready <= 1'b1;
      READY_MOSTLY: match_ready <= sink_random[3:0] != 0;
      READY_HALF: match_ready <= sink_random[0];
      READY_NEVER: match_ready <= 1'b0;
      default: begin
        if (burst_left == 0) begin
          match_ready <= !match_ready;
          burst_left = match_ready ? 100 + int'(sink_random % 500) : 50 + int'(sink_random % 250);
        end else begin
          burst_left = burst_left - 1;
        end
      end
    endcase
  end

  // CAPTURE BUS SOURCE

  always @(posedge clk) begin : pass_source
    logic [71:0] toggle;
    pass_random = advance(pass_random);
    toggle[31:0] = pass_random;
    pass_random = advance(pass_random);
    toggle[63:32] = pass_random;
    pass_random = advance(pass_random);
    toggle[71:64] = pass_random[7:0];
    if (half_toggle)
      pass_in <= pass_in ^ {~toggle, toggle};
    else
      pass_in <= {toggle, pass_random, toggle[39:0]};
  end

  // CAPTURE BUS CHECK

  logic [143:0] pass_delay1;
  logic [143:0] pass_delay2;
  int pass_samples;

  always @(posedge clk) begin : pass_check
    if (checks_on && pass_samples >= 2)
      if (check(pass_out !== pass_delay2))
        fail($sformatf("pass_out %h, pass_in two cycles earlier %h", pass_out, pass_delay2));
    pass_delay2 <= pass_delay1;
    pass_delay1 <= pass_in;
    if (pass_samples < 2)
      pass_samples <= pass_samples + 1;
  end

  // CORE DOMAIN MONITOR

  logic last_valid_stalled;
  logic [63:0] last_match_data;

  always @(posedge clk) begin : core_monitor
    bit quiet;
    logic [25:0] segment;
    int lane;
    int index;

    // a reset acts at the second edge after rst_n falls
    quiet = core_low_edges >= 2 || started_epoch != core_reset_epoch;
    if (checks_on) begin
      if (check($isunknown({mem_ready, match_valid})))
        fail($sformatf("unknown mem_ready %b or match_valid %b", mem_ready, match_valid));
      if (check(quiet && mem_ready === 1'b1))
        fail("mem_ready raised during core reset or before START");
      if (check(quiet && match_valid === 1'b1))
        fail("match_valid raised during core reset or before START");
      if (check(rst_n && core_low_edges == 0 && last_valid_stalled
          && (match_valid !== 1'b1 || match_data !== last_match_data)))
        fail($sformatf("record %h withdrawn while match_ready was low", last_match_data));
      if (check(match_valid === 1'b1 && $isunknown(match_data)))
        fail("unknown match_data");
    end

    // scoreboard
    if (checks_on && match_valid === 1'b1 && match_ready === 1'b1) begin
      records_received = records_received + 1;
      segment = match_data[63:38];
      lane = int'((segment - first_segment) & 26'd3);
      if (check(stream_epoch != core_reset_epoch)) begin
        fail($sformatf("record %h while no stream runs", match_data));
      end else if (window_on) begin
        if (window_transfers < MAX_RECORDS) begin
          window_data[window_transfers] = match_data;
          window_time[window_transfers] = $realtime;
        end
        window_transfers = window_transfers + 1;
      end else if (check(lane_next[lane] >= lane_count[lane])) begin
        fail($sformatf("record %h beyond the %0d expected for lane %0d", match_data,
                       lane_count[lane], lane));
      end else begin
        index = lane_base[lane] + lane_next[lane];
        if (check(match_data !== records[index]))
          fail($sformatf("lane %0d record %0d is %h, expected %h", lane, lane_next[lane],
                         match_data, records[index]));
        lane_next[lane] = lane_next[lane] + 1;
      end
    end
    last_valid_stalled <= match_valid === 1'b1 && match_ready === 1'b0;
    last_match_data <= match_data;

    if (!rst_n) begin
      if (core_low_edges == 1)
        core_reset_epoch = core_reset_epoch + 1;
      if (core_low_edges < 1000)
        core_low_edges = core_low_edges + 1;
    end else begin
      core_low_edges = 0;
    end
  end

  // REGISTER DOMAIN MONITOR

  logic last_req;
  logic last_ack;
  logic last_write;
  logic [31:0] last_rdata;

  always @(posedge reg_clk) begin : reg_monitor
    bit in_reset;
    in_reset = reg_low_edges >= 2;
    if (checks_on) begin
      if (check($isunknown(reg_ack)))
        fail("unknown reg_ack");
      if (check(in_reset && reg_ack === 1'b1))
        fail("reg_ack raised during register port reset");
      if (check(!in_reset && request_epoch != reg_reset_epoch && reg_ack === 1'b1))
        fail("reg_ack raised after a register port reset with no request");
      if (reg_rst_n && reg_low_edges == 0) begin
        if (check(!last_ack && reg_ack === 1'b1 && !last_req))
          fail("reg_ack raised without reg_req");
        if (check(last_ack && reg_ack === 1'b0 && last_req))
          fail("reg_ack dropped while reg_req was high");
        if (check(last_ack && reg_ack === 1'b1 && !last_write && reg_rdata !== last_rdata))
          fail("reg_rdata changed while reg_ack was high");
      end
      if (check(reg_ack === 1'b1 && !reg_write && $isunknown(reg_rdata)))
        fail("unknown reg_rdata");
    end
    last_req <= reg_req;
    last_ack <= reg_ack;
    last_write <= reg_write;
    last_rdata <= reg_rdata;

    if (!reg_rst_n) begin
      if (reg_low_edges == 1)
        reg_reset_epoch = reg_reset_epoch + 1;
      if (reg_low_edges < 1000)
        reg_low_edges = reg_low_edges + 1;
    end else begin
      reg_low_edges = 0;
    end
  end

  // WATCHDOG

  // Each test moves the end on from its own start.
  realtime watchdog_end = WATCHDOG_NS;

  initial begin : watchdog
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    fail("watchdog expired");
    finish_bench();
  end

  // STREAMS

  // All controller and scoreboard settings change at a falling clk edge, away from the
  // rising edge at which the monitors read them.
  task automatic arm_scoreboard();
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++)
      lane_next[lane] = 0;
    records_received = 0;
    stream_epoch = core_reset_epoch;
  endtask

  task automatic offer_stream(input int end_word, input int gap);
    @(negedge clk);
    source_restart = 1'b1;
    source_end = end_word;
    source_gap = gap;
    source_on = 1'b1;
  endtask

  task automatic resume_stream(input int end_word);
    @(negedge clk);
    source_end = end_word;
  endtask

  // START with the memory stream idle, so that the bench counts the same holds as HOLD_COUNT
  task automatic start_stream(input int gap, input bit write_first_segment = 1'b1,
                              input int end_word = -1);
    if (write_first_segment)
      reg_write_word(REG_SEG_START, 32'(first_segment));
    arm_scoreboard();
    @(negedge clk);
    source_on = 1'b0;
    source_restart = 1'b1;
    started_epoch = core_reset_epoch;
    reg_write_word(REG_CTRL, 32'h1);
    @(negedge clk);
    words_accepted = 0;
    holds = 0;
    count_holds = 1'b1;
    offer_stream(end_word < 0 ? word_count : end_word, gap);
  endtask

  function automatic int lanes_done();
    int done;
    done = 0;
    for (int lane = 0; lane < 4; lane++)
      if (lane_next[lane] >= lane_count[lane])
        done++;
    return done;
  endfunction

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 64; poll++) begin
      reg_read_word(REG_STATUS, status);
      if (status[1] === 1'b1)
        break;
    end
    if (check(status[1] !== 1'b1))
      fail($sformatf("STATUS %h never shows IDLE", status));
  endtask

  task automatic finish_stream(input bit check_holds = 1'b1);
    longint limit;
    int total;
    limit = cycle + 4 * longint'(word_count) + 20000;
    while ((source_index < word_count || lanes_done() < 4) && cycle < limit)
      @(negedge clk);
    if (check(cycle >= limit)) begin
      fail($sformatf("%s: %0d of %0d words taken, records per lane %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                     case_name, source_index, word_count, lane_next[0], lane_count[0],
                     lane_next[1], lane_count[1], lane_next[2], lane_count[2], lane_next[3],
                     lane_count[3]));
      return;
    end
    repeat (400) @(negedge clk);
    wait_idle();
    @(negedge clk);
    count_holds = 1'b0;
    total = record_total;
    reg_expect(REG_WORD_COUNT, 32'(word_count));
    reg_expect(REG_RECORD_COUNT, 32'(total));
    if (check_holds)
      reg_expect(REG_HOLD_COUNT, 32'(holds));
    $display("%s: %0d words, %0d records checked, %0d hold cycles", case_name, word_count, total,
             holds);
  endtask

  task automatic wait_words(input int count);
    while (words_accepted < count)
      @(negedge clk);
  endtask

  task automatic measure(input string label, input bit figure);
    int first;
    real rate;
    wait_words(WINDOW_START_WORD);
    first = words_accepted;
    if (figure)
      $display("FIGURE power_from_ns %.3f", $realtime);
    repeat (WINDOW_CYCLES) @(negedge clk);
    if (figure)
      $display("FIGURE power_to_ns %.3f", $realtime);
    rate = real'(words_accepted - first) * 4.0 * 480.0 / 512.0 / real'(WINDOW_CYCLES);
    if (figure)
      $display("FIGURE new_symbols_per_cycle %.4f", rate);
    else
      $display("%s: new symbols per cycle %.4f", label, rate);
    if (check(rate < REQUIRED_RATE))
      fail($sformatf("%s: %.4f new symbols per cycle, below %.2f", label, rate, REQUIRED_RATE));
  endtask

  // RESET SWEEPS

  typedef enum int {RESET_CORE, RESET_REG, RESET_BOTH} reset_kind_t;

  task automatic reset_pulse(input reset_kind_t kind);
    case (kind)
      RESET_CORE: core_reset_pulse();
      RESET_REG: reg_reset_pulse();
      default: both_reset_pulse();
    endcase
  endtask

  // One reset of the given kind at every clk cycle of a table read or write, then the
  // first access right after, then the word's contents. A core reset alone holds the
  // access, which must then complete. A register port reset cuts it, so a cut write
  // leaves either value.
  task automatic reset_sweep(input reset_kind_t kind, input bit write);
    logic [15:0] target;
    logic [31:0] current;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] expected;
    bit done;
    bit cut;
    realtime begun;
    realtime length;
    int steps;
    int lane;
    int cuts;
    string label;
    string access;

    label = kind == RESET_CORE ? "core" : kind == RESET_REG ? "register port" : "both";
    access = write ? "write" : "read";
    target = table_address(int'(kind), 63 * 8 + int'(write), 0, 0);
    main_random = advance(main_random);
    current = main_random;
    reg_write_word(target, current);

    // undisturbed length of one access
    begun = $realtime;
    reg_access(write, target, current, data, done);
    length = $realtime - begun;
    steps = int'(length / period_ns) + 3;
    cuts = 0;

    for (int step = 0; step < steps; step++) begin
      main_random = advance(main_random);
      new_value = main_random;
      lane = step % 4;
      fork
        reg_access(write, target | 16'(lane << 12), new_value, data, done);
        begin
          wait (reg_req === 1'b1);
          #(step * period_ns + fraction() * period_ns);
          reset_pulse(kind);
        end
      join
      while (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
        @(posedge reg_clk);

      // first access after the reset ends
      check_table_entry(pick(table_count), (step + 1) % 4);

      cut = kind != RESET_CORE && !done;
      cuts = cuts + int'(cut);
      if (check(!write && !cut && data !== current))
        fail($sformatf("read of %h in reset sweep step %0d returned %h, expected %h",
                       target, step, data, current));
      reg_read_word(target | 16'(lane << 12), data);
      expected = write ? new_value : current;
      if (check(data !== expected && !(cut && data === current)))
        fail($sformatf("%s sweep step %0d left %h at %h, expected %h", label, step, data, target,
                       expected));
      current = data;
    end
    $display("%s reset at each of %0d clk cycles of a %s of %.1f ns, %0d accesses cut", label,
             steps, access, length, cuts);
  endtask

  // HOST TRAFFIC DURING A SEARCH

  bit traffic_on;
  int traffic_count;

  // Back-to-back table and rule accesses during a search. Loaded words are rewritten with
  // their own values and read from every lane. Words of state 61 are unused, so they take
  // new values and are read back.
  task automatic table_traffic();
    logic [15:0] address;
    logic [31:0] value;
    int index;
    int lane;
    while (traffic_on) begin
      traffic_random = advance(traffic_random);
      index = int'(traffic_random % table_count);
      lane = int'(traffic_random[31:30]);
      case (traffic_count % 5)
        0: reg_write_word(table_writes[index][47:32], table_writes[index][31:0]);
        1: check_table_entry(index, lane);
        2: begin
          address = table_address(lane, 61 * 8 + int'(traffic_random[29:27]), traffic_random[26], 0);
          value = advance(traffic_random);
          reg_write_word(address, value);
          for (int reader = 0; reader < 4; reader++)
            reg_expect(address | 16'(reader << 12), value);
        end
        3: begin
          index = int'(traffic_random % rule_count);
          reg_write_word(placed_rule(index, 0), rule_writes[index][31:0]);
        end
        default: begin
          index = int'(traffic_random % rule_count);
          reg_expect(placed_rule(index, lane), rule_writes[index][31:0]);
        end
      endcase
      traffic_count++;
    end
  endtask

  // Random accesses that a reset may cut at any point: reads of loaded words, which must
  // be right whenever they complete, and writes to unused words of state 62.
  task automatic random_traffic();
    logic [31:0] data;
    logic [15:0] address;
    bit done;
    int index;
    while (traffic_on) begin
      traffic_random = advance(traffic_random);
      index = int'(traffic_random % table_count);
      if (traffic_random[0]) begin
        address = table_writes[index][47:32] | 16'(traffic_random[31:30] << 12);
        reg_access(1'b0, address, '0, data, done);
        if (check(done && data !== table_writes[index][31:0]))
          fail($sformatf("read of %h returned %h during random traffic", address, data));
      end else begin
        address = table_address(int'(traffic_random[31:30]), 62 * 8 + int'(traffic_random[29:27]),
                                traffic_random[26], 0);
        reg_access(1'b1, address, advance(traffic_random), data, done);
      end
      if (!done)
        while (reg_rst_n !== 1'b1)
          @(posedge reg_clk);
      traffic_count++;
    end
  endtask

  // RUNS

  task automatic run_workload();
    load_case("workload");
    load_rules();
    load_tables();
    half_toggle = 1'b1;
    ready_mode = READY_MOSTLY;
    start_stream(0);
    measure("workload", 1'b1);
    finish_stream();
  endtask

  task automatic run_random();
    load_case("random");
    load_rules();
    load_tables();
    ready_mode = READY_HALF;
    start_stream(10);
    finish_stream();
    for (int i = 0; i < rule_count; i++)
      reg_expect(placed_rule(i, pick(4)), rule_writes[i][31:0]);
    check_tables(16);
  endtask

  task automatic run_dense();
    load_case("dense");
    load_rules();
    load_tables();
    ready_mode = READY_ALWAYS;
    start_stream(0);
    measure("dense", 1'b0);
    finish_stream();
  endtask

  task automatic run_table_access();
    load_case("workload");
    load_rules();
    load_tables();
    ready_mode = READY_ALWAYS;
    start_stream(0);
    traffic_on = 1'b1;
    traffic_count = 0;
    fork
      table_traffic();
      begin
        measure("table access", 1'b0);
        wait (source_index >= word_count);
        traffic_on = 1'b0;
      end
    join
    $display("table access: %0d register accesses during the search", traffic_count);
    finish_stream();
    reg_expect(REG_HOLD_COUNT, 32'h0);
  endtask

  task automatic run_reset_core();
    int at_word;
    logic [31:0] data;
    bit done;
    realtime raised;
    check_rule_reset();
    load_case("traffic");
    load_rules();
    load_tables();
    ready_mode = READY_MOSTLY;
    start_stream(0);

    // mid-traffic, with the controller still offering words
    at_word = 300 + pick(900);
    wait_words(at_word);
    #(fraction() * period_ns);
    core_reset_pulse();
    reg_expect(table_writes[0][47:32] | 16'h3000, table_writes[0][31:0]);
    reg_expect(REG_STATUS, 32'h2, 32'hB);
    reg_expect(REG_SEG_START, 32'h0);
    reg_expect(REG_WORD_COUNT, 32'h0);
    check_rules_cleared();
    check_tables(12);

    // a request raised while the core is in reset waits for its end
    fork
      core_reset_pulse();
      begin
        repeat (3) @(posedge clk);
        reg_access(1'b0, table_writes[1][47:32] | 16'h1000, '0, data, done);
      end
      begin
        wait (reg_req === 1'b1);
        raised = $realtime;
      end
    join
    if (check(raised >= core_release))
      fail($sformatf("read meant for the core reset raised at %.3f ns, after the reset ended at %.3f ns",
                     raised, core_release));
    if (check(!done || data !== table_writes[1][31:0] || ack_seen < core_release))
      fail($sformatf("read during core reset acknowledged at %.3f ns with %h, reset ended at %.3f ns",
                     ack_seen, data, core_release));

    reset_sweep(RESET_CORE, 1'b0);
    reset_sweep(RESET_CORE, 1'b1);

    // tables were never reloaded, so the search also shows that they survived
    load_rules();
    start_stream(0);
    finish_stream();
  endtask

  task automatic run_reset_reg();
    int at_word;
    load_case("traffic");
    load_rules();
    load_tables();
    ready_mode = READY_MOSTLY;
    start_stream(0);

    // the search goes on undisturbed while the register port is reset
    at_word = 200 + pick(1000);
    traffic_on = 1'b1;
    traffic_count = 0;
    fork
      random_traffic();
      begin
        wait_words(at_word);
        #(fraction() * period_ns);
        reg_reset_pulse();
        repeat (40) @(posedge reg_clk);
        traffic_on = 1'b0;
      end
    join
    finish_stream();

    reset_sweep(RESET_REG, 1'b0);
    reset_sweep(RESET_REG, 1'b1);
    check_tables(12);
    reg_expect(REG_STATUS, 32'h3, 32'h3);
  endtask

  task automatic run_reset_both();
    load_case("traffic");
    load_rules();
    load_tables();

    // random traffic, then both resets together at a random point
    for (int trial = 0; trial < 3; trial++) begin
      ready_mode = ready_mode_t'(pick(4));
      start_stream(pick(30));
      traffic_on = 1'b1;
      fork
        random_traffic();
        begin
          repeat (100 + pick(1500)) @(negedge clk);
          #(fraction() * period_ns);
          both_reset_pulse();
          traffic_on = 1'b0;
        end
      join
      while (reg_rst_n !== 1'b1)
        @(posedge reg_clk);
      check_table_entry(pick(table_count), pick(4));
      reg_expect(REG_STATUS, 32'h2, 32'hB);
      check_rules_cleared();
      check_tables(4);
      load_rules();
    end

    reset_sweep(RESET_BOTH, 1'b0);
    reset_sweep(RESET_BOTH, 1'b1);

    load_rules();
    ready_mode = READY_MOSTLY;
    start_stream(0);
    finish_stream();
  endtask

  // Each stream begins with match_ready low for long enough that the lanes fall a
  // whole segment behind and the memory stream must wait.
  task automatic stalled_stream();
    ready_mode = READY_NEVER;
    start_stream(5);
    repeat (1200) @(negedge clk);
    ready_mode = READY_BURSTS;
    finish_stream();
    if (check(holds == 0))
      fail("match_ready low never held the memory stream");
  endtask

  // The checksum cases see a changed bit anywhere in a segment. All three streams share
  // their tables, so the later ones load only their rules.
  task automatic run_backpressure();
    load_case("checksum_a");
    load_rules();
    load_tables();
    stalled_stream();
    load_case("checksum_b");
    load_rules();
    stalled_stream();

    // exact-symbol rules in every rule register, with the same tables
    load_case($sformatf("slots_r%0d", rules), "slots_r8");
    load_rules();
    ready_mode = READY_MOSTLY;
    start_stream(0);
    finish_stream();
    for (int i = 0; i < rule_count; i++)
      reg_expect(placed_rule(i, (i + i / 8) % 4), rule_writes[i][31:0]);
  endtask

  // STALL AND RESUME

  localparam logic [15:0] PLAIN_SYMBOL = 16'hC000;     // Run-Test/Idle
  localparam logic [15:0] MARK_SYMBOL = 16'h25A1;      // Shift-DR, data 5A, shift valid
  localparam logic [31:0] MARK_FLAGS = 32'h0101_0101;  // every expression at symbol 0 of a group
  localparam int STALL_SEGMENTS = 12;
  localparam int HELD_STEP_DELAY = 5;                  // match_ready to the held step
  localparam int RECORD_DELAY = 10;                    // last step of a group to match_valid
  localparam int READ_LEAD = 7;                        // read of a pair to its step
  localparam int SLOT_READY_DELAY = 3;                 // last read of a slot to mem_ready
  localparam int STALL_HOLDS = 100;                    // hold cycles before match_ready rises

  bit marked [STALL_SEGMENTS][64];
  bit stall_watch;
  int stall_cycle;
  int ready_cycle;
  int fall_cycle;
  int rise_cycle;
  int probe_cycle;
  logic [63:0] probe_record;

  always @(posedge clk) begin : stall_monitor
    if (stall_watch) begin
      if (match_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = stall_cycle;
      if (mem_valid === 1'b1 && mem_ready === 1'b0 && fall_cycle < 0)
        fall_cycle = stall_cycle;
      if (mem_ready === 1'b1 && fall_cycle >= 0 && rise_cycle < 0)
        rise_cycle = stall_cycle;
      if (match_valid === 1'b1 && match_ready === 1'b1 && match_data === probe_record)
        probe_cycle = stall_cycle;
    end
    stall_cycle = stall_cycle + 1;
  end

  // A case built in the bench: one rule an expression hits MARK_SYMBOL, and a marked
  // group carries it as its first symbol. Each segment repeats the previous one's last
  // four groups.
  task automatic build_stall_case(input string name, input logic [25:0] base, input int pairs);
    logic [15:0] symbol [2];
    int total;
    int segment;
    case_name = name;
    first_segment = base;
    word_count = 256 * pairs;
    for (int s = 1; s < 2 * pairs; s++)
      for (int group = 0; group < 4; group++)
        marked[s][group] = marked[s - 1][60 + group];
    for (int word = 0; word < word_count; word++)
      for (int half = 0; half < 2; half++) begin
        segment = 2 * (word / 256) + half;
        symbol[half] = (word % 4 == 0 && marked[segment][(word % 256) / 4]) ? MARK_SYMBOL
                                                                          : PLAIN_SYMBOL;
        stream[word][32 * half +: 32] = {PLAIN_SYMBOL, symbol[half]};
      end
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_base[lane] = total;
      for (int s = lane; s < 2 * pairs; s += 4)
        for (int group = 0; group < 64; group++)
          if (marked[s][group] && (group >= 4 || s == 0)) begin
            records[total] = {base + 26'(s), 6'(group), MARK_FLAGS};
            total++;
          end
      lane_count[lane] = total - lane_base[lane];
    end
    record_total = total;
  endtask

  task automatic load_mark_tables();
    for (int expression = 0; expression < 4; expression++) begin
      reg_write_word(rule_address(expression, 0, 0, 0), {16'hFFFF, MARK_SYMBOL});
      reg_write_word(rule_address(expression, 0, 1, 0), 32'h8000_0001);
      for (int half = 0; half < 2; half++) begin
        reg_write_word(table_address(expression, 0, half, 0), 32'h0);
        reg_write_word(table_address(expression, 1, half, 0), 32'h4040_4040);
      end
    end
  endtask

  task automatic clear_marks();
    for (int s = 0; s < STALL_SEGMENTS; s++)
      for (int group = 0; group < 64; group++)
        marked[s][group] = 1'b0;
  endtask

  task automatic arm_stall_monitor(input logic [63:0] probe);
    repeat (2) @(negedge clk);
    probe_record = probe;
    ready_cycle = -1;
    fall_cycle = -1;
    rise_cycle = -1;
    probe_cycle = -1;
    stall_watch = 1'b1;
  endtask

  // The stall waits end the run on a fault, so that a broken stream fails here instead of
  // running into the watchdog.
  task automatic stall_wait(input string label, input int words, input bit fall);
    longint limit;
    limit = cycle + 4 * longint'(word_count) + 4000;
    while ((fall ? fall_cycle < 0 : words_accepted < words) && cycle < limit)
      @(negedge clk);
    if (check(cycle >= limit)) begin
      fail($sformatf("%s: %s never came, %0d words taken", label,
                     fall ? "a memory stream hold" : $sformatf("word %0d", words), words_accepted));
      finish_bench();
    end
  endtask

  task automatic check_resume(input string label, input int probe_expected);
    if (check(ready_cycle < 0 || probe_cycle < 0))
      fail($sformatf("%s: match_ready at %0d, probe record at %0d", label, ready_cycle, probe_cycle));
    else if (check(probe_cycle - ready_cycle != probe_expected))
      fail($sformatf("%s: probe record %0d cycles after match_ready rose, expected %0d", label,
                     probe_cycle - ready_cycle, probe_expected));
    else
      $display("%s: probe record %0d cycles after match_ready rose", label, probe_expected);
  endtask

  // Lane 3 fills its queue in segment 3 and holds before the last step of group 18 (pair
  // 75), with both its slots full, so the memory stream waits before segment pair 5. The
  // stream offers a word in every cycle, so HOLD_COUNT spans the fall and rise of mem_ready.
  task automatic stall_mid_segment();
    int expected_rise;
    clear_marks();
    for (int group = 4; group < 18; group++)
      marked[3][group] = 1'b1;
    marked[3][30] = 1'b1;
    build_stall_case("stall_a", 26'h100, 6);
    ready_mode = READY_NEVER;
    arm_stall_monitor({26'h103, 6'd30, MARK_FLAGS});
    start_stream(0);
    stall_wait("stall_a", 0, 1'b1);
    repeat (STALL_HOLDS - 1) @(negedge clk);
    ready_mode = READY_ALWAYS;
    finish_stream();
    stall_watch = 1'b0;
    check_resume("stall_a", HELD_STEP_DELAY + 2 * 4 * (30 - 18) + RECORD_DELAY);
    expected_rise = HELD_STEP_DELAY + 2 * (255 - 75) - READ_LEAD + SLOT_READY_DELAY;
    if (check(rise_cycle < 0))
      fail("stall_a: mem_ready never rose");
    else if (check(rise_cycle - ready_cycle != expected_rise))
      fail($sformatf("stall_a: mem_ready rose %0d cycles after match_ready, expected %0d",
                     rise_cycle - ready_cycle, expected_rise));
    else
      $display("stall_a: mem_ready rose %0d cycles after match_ready, %0d hold cycles",
               expected_rise, ready_cycle + expected_rise - fall_cycle);
    reg_expect(REG_HOLD_COUNT, 32'(ready_cycle + expected_rise - fall_cycle));
  endtask

  // Lane 2 ends segment 2 with a full queue and waits for segment 6, which the stream
  // brings later. It takes pairs 0 to 2 of segment 6 and holds before pair 3.
  task automatic stall_between_segments();
    clear_marks();
    for (int group = 50; group < 64; group++)
      marked[2][group] = 1'b1;
    marked[6][8] = 1'b1;
    build_stall_case("stall_b", 26'h200, 4);
    ready_mode = READY_NEVER;
    arm_stall_monitor({26'h206, 6'd8, MARK_FLAGS});
    start_stream(0, 1'b1, 2 * 256);
    stall_wait("stall_b", 2 * 256, 1'b0);
    repeat (800) @(negedge clk);
    resume_stream(word_count);
    stall_wait("stall_b", word_count, 1'b0);
    repeat (60) @(negedge clk);
    ready_mode = READY_ALWAYS;
    finish_stream();
    stall_watch = 1'b0;
    check_resume("stall_b", HELD_STEP_DELAY + 2 * 4 * 8 + RECORD_DELAY);
    reg_expect(REG_HOLD_COUNT, 32'h0);
  endtask

  task automatic run_stall_resume();
    load_mark_tables();
    stall_mid_segment();
    if (errors > 0)
      finish_bench();
    stall_between_segments();
  endtask

  task automatic check_register_map();
    logic [15:0] rule_lines [6] = '{16'h0000, 16'h0002, 16'h0004, 16'h0008, 16'h0040, 16'h0080};
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h2);
    reg_expect(REG_SEG_START, 32'h0);
    reg_expect(REG_WORD_COUNT, 32'h0);
    reg_expect(REG_RECORD_COUNT, 32'h0);
    reg_expect(REG_HOLD_COUNT, 32'h0);
    reg_write_word(REG_SEG_START, 32'hFFFF_FFFF);
    reg_expect(REG_SEG_START, 32'h03FF_FFFF);
    reg_write_word(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);

    // unmapped addresses
    for (int i = 0; i < 6; i++) begin
      logic [15:0] address;
      address = i == 0 ? 16'h0009 : i == 1 ? 16'h0FFF : i == 2 ? 16'h2000
              : i == 3 ? 16'h7FFF : i == 4 ? 16'hC000 : 16'hFFFF;
      reg_write_word(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h0);
    end

    // rule fields, and rules beyond RULES
    note_live(3, 7);
    reg_write_word(rule_address(3, 7, 1, 0), 32'hFFFF_FFFF);
    for (int lane = 0; lane < 4; lane++)
      reg_expect(rule_address(3, 7, 1, lane), 32'h8000_0007);
    reg_write_word(rule_address(2, 5, 0, 0), 32'h1234_5678);
    reg_expect(rule_address(2, 5, 0, 2), 32'h1234_5678);
    reg_write_word(rule_address(1, rules, 0, 0), 32'hFFFF_FFFF);
    reg_expect(rule_address(1, rules, 0, 1), 32'h0);
    reg_write_word(table_address(0, 0, 1, 0), 32'h89AB_CDEF);
    for (int lane = 0; lane < 4; lane++)
      reg_expect(table_address(0, 0, 1, lane), 32'h89AB_CDEF);

    // Every table address line, around the last word of state 63. States 31 to 63 hold no
    // loaded word in any case, so a stuck line shows up as two words that alias.
    for (int line = -1; line < 12; line++)
      reg_write_word(table_address(3, 63 * 8 + 7, 1, 0) ^ (line < 0 ? 16'h0 : 16'(1 << line)),
                     32'hA500_0000 | 32'(line + 1));
    for (int line = -1; line < 12; line++)
      reg_expect(table_address(3, 63 * 8 + 7, 1, 0) ^ (line < 0 ? 16'h0 : 16'(1 << line))
                 | 16'((line + 4) % 4 << 12), 32'hA500_0000 | 32'(line + 1));

    // rule address lines within the eight rules that every case loads
    for (int line = 0; line < 6; line++)
      reg_write_word(rule_address(3, 7, 0, 0) ^ rule_lines[line], 32'h5A00_0000 | 32'(line));
    for (int line = 0; line < 6; line++)
      reg_expect(rule_address(3, 7, 0, 0) ^ rule_lines[line] | 16'(line % 4 << 10),
                 32'h5A00_0000 | 32'(line));
  endtask

  // One segment pair after a START, with STATUS read in a chosen clk cycle just after
  // the pair's last word and again just after the lanes' last records. Both reads must
  // show RUNNING without IDLE, since a slot is full in the first and records are still
  // in the lanes in the second. Each read must also have met its own case: the first
  // samples the block after the last word, and the second before the pair's last record
  // has left.
  task automatic idle_window(input int offset);
    logic [31:0] status;
    realtime anchor;
    int expected [2];
    longint last_word;
    longint word_sample;
    longint record_sample;
    int waiting;
    wait_idle();
    arm_scoreboard();
    started_epoch = core_reset_epoch;
    reg_write_word(REG_CTRL, 32'h1);
    @(negedge clk);
    words_accepted = 0;
    offer_stream(255, 0);
    wait_words(255);
    repeat (20) @(negedge clk);
    for (int lane = 0; lane < 2; lane++) begin
      expected[lane] = 0;
      for (int index = 0; index < lane_count[lane]; index++)
        if (records[lane_base[lane] + index][63:38] == first_segment + 26'(lane))
          expected[lane]++;
    end

    @(posedge reg_clk);
    anchor = $realtime;
    fork
      begin
        repeat (offset) @(negedge clk);
        source_end = 256;
        wait (words_accepted == 256);
        last_word = cycle;
      end
      begin
        repeat (IDLE_WORD_EDGE - 1) @(posedge reg_clk);
        fork
          reg_read_word(REG_STATUS, status);
          read_sample(word_sample);
        join
        if (check(status[1:0] !== 2'b01))
          fail($sformatf("STATUS %h at offset %0d after the last word of a segment pair",
                         status, offset));
      end
    join
    if (check(word_sample < last_word))
      fail($sformatf("STATUS at offset %0d sampled %0d clk cycles before the last word of the pair",
                     offset, last_word - word_sample));

    while ($realtime < anchor + (idle_record_edge - 1) * REG_PERIOD_NS - 1.0)
      @(posedge reg_clk);
    fork
      reg_read_word(REG_STATUS, status);
      begin
        read_sample(record_sample);
        waiting = expected[0] + expected[1] - lane_next[0] - lane_next[1];
      end
    join
    if (check(status[1:0] !== 2'b01))
      fail($sformatf("STATUS %h at offset %0d after the last records of a segment pair", status,
                     offset));
    if (check(waiting <= 0))
      fail($sformatf("STATUS at offset %0d sampled %0d clk cycles after the last word, with every record of the pair sent",
                     offset, record_sample - last_word));
    $display("start: offset %0d, STATUS sampled %0d and %0d clk cycles after the last word, %s",
             offset, word_sample - last_word, record_sample - last_word,
             $sformatf("the second with %0d of %0d records still to come", waiting, expected[0] + expected[1]));

    wait_idle();
    for (int lane = 0; lane < 2; lane++)
      if (check(lane_next[lane] != expected[lane]))
        fail($sformatf("lane %0d sent %0d records for one segment, expected %0d", lane,
                       lane_next[lane], expected[lane]));
  endtask

  task automatic run_start();
    logic [25:0] next_segment;
    check_register_map();
    load_case("start_b");
    next_segment = first_segment;
    load_case("start_a");
    load_rules();
    load_tables();
    ready_mode = READY_MOSTLY;

    // the controller offers pair 0 before START, which must not be taken
    reg_write_word(REG_SEG_START, 32'(first_segment));
    offer_stream(word_count, 0);
    repeat (64) @(negedge clk);
    if (check(source_index != 0))
      fail("memory word taken before START");
    arm_scoreboard();
    started_epoch = core_reset_epoch;
    reg_write_word(REG_CTRL, 32'h1);

    // START while running is ignored, and SEG_START waits for the next START
    wait_words(300);
    reg_write_word(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h5, 32'h7);
    reg_write_word(REG_SEG_START, 32'(next_segment));

    // a segment pair partly taken keeps IDLE low, however long the stream pauses
    resume_stream(2 * 256 + 100);
    wait (source_index >= 2 * 256 + 100);
    repeat (1500) @(negedge clk);
    reg_expect(REG_STATUS, 32'h5, 32'h7);
    reg_write_word(REG_CTRL, 32'h1);
    resume_stream(word_count);
    finish_stream(1'b0);
    reg_expect(REG_STATUS, 32'h7, 32'h7);

    // restart after the drain, with the SEG_START written during the last stream
    load_case("start_b");
    start_stream(0, 1'b0);
    reg_expect(REG_STATUS, 32'h1, 32'hD);

    // a drained stream goes on at the next pair without a new START
    resume_stream(2 * 256);
    wait (source_index >= 2 * 256);
    wait_idle();
    repeat (50) @(negedge clk);
    resume_stream(word_count);

    // the last records held in the merge keep IDLE low, so START is ignored again
    while (records_received < record_total - 3)
      @(negedge clk);
    ready_mode = READY_NEVER;
    repeat (1500) @(negedge clk);
    if (check(records_received >= record_total)) begin
      fail("start: no record held in the merge with the lanes idle");
    end else begin
      $display("start: %0d records held in the merge with the lanes idle",
               record_total - records_received);
      reg_expect(REG_STATUS, 32'h1, 32'h7);
      reg_write_word(REG_CTRL, 32'h1);
      reg_expect(REG_STATUS, 32'h5, 32'h7);
    end
    ready_mode = READY_MOSTLY;
    finish_stream();

    ready_mode = READY_ALWAYS;
    for (int offset = idle_first_offset; offset <= idle_last_offset; offset++)
      idle_window(offset);
  endtask

  task automatic run_heartbeat();
    load_case("heartbeat_a");
    load_rules();
    load_tables();
    ready_mode = READY_MOSTLY;
    start_stream(0);
    finish_stream();
    load_case("heartbeat_b");
    start_stream(20);
    finish_stream();
    load_case("heartbeat_c");
    start_stream(0);
    finish_stream();
  endtask

  // EXPRESSION ENABLE

  localparam int WINDOW_WRITES = 7;
  localparam int SWEEP_EXTRA_CYCLES = 3;

  realtime request_rise;
  realtime ack_rise;

  always @(posedge reg_req) request_rise = $realtime;
  always @(posedge reg_ack) ack_rise = $realtime;

  // Loads the model's masked records of the case just loaded, and keeps the case's own
  // lane lists, since the scoreboard's are rebuilt for each value.
  task automatic load_masks(input string name);
    string base;
    int lines;
    logic [64:0] entry;
    base = {case_dir, "/", name};
    for (int i = 0; i < MAX_ENABLES; i++)
      enables[i] = '1;
    $readmemh({base, "_enables.hex"}, enables);
    enable_count = 0;
    while (enable_count < MAX_ENABLES && enables[enable_count] < 16)
      enable_count++;
    case_total = record_total;
    for (int lane = 0; lane < 4; lane++) begin
      case_base[lane] = lane_base[lane];
      case_count[lane] = lane_count[lane];
    end
    lines = enable_count * case_total;
    if (check(enable_count == 0 || lines > MAX_MASKED)) begin
      fail({"masks of case ", name, " cannot be read"});
      finish_bench();
    end
    for (int i = 0; i < lines; i++)
      masked[i] = '0;
    $readmemh({base, "_masked.hex"}, masked, 0, lines - 1);

    // a missing line reads 0, which matches no record of the case
    for (int block = 0; block < enable_count; block++)
      for (int i = 0; i < case_total; i++) begin
        entry = masked[block * case_total + i];
        if (check(entry[63:32] !== records[i][63:32] || (entry[31:0] & ~records[i][31:0]) != 0)) begin
          fail($sformatf("masked record %0d under %h of case %s is %h, the case holds %h", i,
                         enables[block], name, entry, records[i]));
          finish_bench();
        end
      end
  endtask

  function automatic int enable_block(input logic [3:0] value);
    for (int block = 0; block < enable_count; block++)
      if (enables[block] == 32'(value))
        return block;
    return -1;
  endfunction

  // The scoreboard then expects the case's records as the merge sends them under value.
  task automatic expect_enabled(input logic [3:0] value, output int dropped);
    int block;
    int total;
    logic [64:0] entry;
    block = enable_block(value);
    if (check(block < 0)) begin
      fail($sformatf("case %s has no records masked under %h", case_name, value));
      finish_bench();
    end
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_base[lane] = total;
      for (int i = case_base[lane]; i < case_base[lane] + case_count[lane]; i++) begin
        entry = masked[block * case_total + i];
        if (entry[64]) begin
          records[total] = entry[63:0];
          total++;
        end
      end
      lane_count[lane] = total - lane_base[lane];
    end
    record_total = total;
    dropped = case_total - total;
  endtask

  // Bits [31:4] of every write are random, and must be ignored.
  task automatic write_enable(input logic [3:0] value);
    main_random = advance(main_random);
    reg_write_word(REG_EXPR_ENABLE, {main_random[31:4], value});
    reg_expect(REG_EXPR_ENABLE, 32'(value));
  endtask

  task automatic enable_each();
    logic [3:0] value;
    int dropped;
    for (int expression = 0; expression < 4; expression++) begin
      value = 4'hF ^ 4'(1 << expression);
      write_enable(value);
      expect_enabled(value, dropped);
      start_stream(0);
      finish_stream();
      $display("expr_enable: expression %0d disabled alone, %0d masked records checked, %0d dropped, %s",
               expression, record_total, dropped, "RECORD_COUNT equal to the records sent");
    end
  endtask

  task automatic enable_none();
    int dropped;
    write_enable(4'h0);
    expect_enabled(4'h0, dropped);
    for (int i = 0; i < record_total; i++)
      if (check(records[i][61:0] != 0))
        fail($sformatf("case %s gives %h with every expression disabled", case_name, records[i]));
    if (check(record_total == 0))
      fail($sformatf("case %s holds no heartbeat", case_name));
    start_stream(0);
    finish_stream();
    $display("expr_enable: every expression disabled, %0d heartbeat sent with flags cleared, %0d dropped, %s",
             record_total, dropped, "RECORD_COUNT equal to the heartbeats");
  endtask

  // MID-STREAM WRITES

  // Lowest write, from first to last, whose value drops the case's record index or sends
  // it as data, or -1.
  function automatic int window_value(input int index, input int first, input int last,
                                      input bit sent, input logic [63:0] data);
    logic [64:0] entry;
    for (int write = first; write <= last; write++) begin
      entry = masked[window_block[write] * case_total + index];
      if (sent ? entry[64] && entry[63:0] === data : !entry[64])
        return write;
    end
    return -1;
  endfunction

  // A write that a register port reset cuts is read back after the reset. When it was
  // performed without an acknowledge, the read's acknowledge bounds it.
  task automatic window_write(input logic [3:0] value, input bit cut);
    logic [31:0] data;
    realtime request;
    realtime ack;
    bit done;
    bit performed;
    int block;
    block = enable_block(value);
    if (check(block < 0)) begin
      fail($sformatf("case %s has no records masked under %h", case_name, value));
      finish_bench();
    end
    main_random = advance(main_random);
    fork
      reg_access(1'b1, REG_EXPR_ENABLE, {main_random[31:4], value}, data, done);
      if (cut) begin
        wait (reg_req === 1'b1);
        #(fraction() * cut_edges * REG_PERIOD_NS);
        reg_reset_pulse();
      end
    join
    request = request_rise;
    ack = ack_rise;
    performed = done;
    if (cut) begin
      reg_read_word(REG_EXPR_ENABLE, data);
      if (!done && ack < request)
        ack = ack_rise;
      if (data === 32'(value))
        performed = 1'b1;
      else if (check(done || data !== enables[window_block[window_writes - 1]]))
        fail($sformatf("EXPR_ENABLE reads %h after a write of %h cut by reg_rst_n", data, value));
    end
    if (performed) begin
      window_block[window_writes] = block;
      window_request[window_writes] = request;
      window_ack[window_writes] = ack;
      window_writes++;
    end
  endtask

  // Every record is matched, by segment and group, to the next record of its lane that the
  // case gives, and the records passed over must have been dropped. Each takes the lowest
  // value that the window and the values already used in its lane allow.
  task automatic check_window();
    int next [4];
    int lowest [4];
    int after_ack [MAX_WINDOW_WRITES];
    int lane;
    int index;
    int last;
    int first;
    int newest;
    int acked;
    int found;
    int dropped;
    int late;
    logic [63:0] data;
    for (int l = 0; l < 4; l++) begin
      next[l] = case_base[l];
      lowest[l] = 0;
    end
    for (int write = 0; write < MAX_WINDOW_WRITES; write++)
      after_ack[write] = 0;
    dropped = 0;
    late = 0;
    if (check(window_transfers > MAX_RECORDS)) begin
      fail($sformatf("%0d records, more than the bench holds", window_transfers));
      return;
    end

    for (int transfer = 0; transfer < window_transfers; transfer++) begin
      data = window_data[transfer];
      newest = 0;
      first = 0;
      acked = 0;
      for (int write = 1; write < window_writes; write++) begin
        if (window_request[write] <= window_time[transfer])
          newest = write;
        if (window_ack[write] < window_time[transfer]) begin
          acked = write;
          if (after_ack[write] >= 2)
            first = write;
          after_ack[write]++;
        end
      end
      lane = int'((data[63:38] - first_segment) & 26'd3);
      last = case_base[lane] + case_count[lane];
      index = next[lane];
      while (index < last && masked[index][63:32] !== data[63:32])
        index++;
      if (check(index >= last)) begin
        fail($sformatf("record %h unexpected, repeated or out of order in lane %0d", data, lane));
        continue;
      end
      while (next[lane] < index) begin
        found = window_value(next[lane], lowest[lane], newest, 1'b0, '0);
        if (check(found < 0))
          fail($sformatf("lane %0d lost %h, which writes %0d to %0d send", lane,
                         masked[next[lane]][63:0], lowest[lane], newest));
        else
          lowest[lane] = found;
        next[lane]++;
        dropped++;
      end
      if (lowest[lane] > first)
        first = lowest[lane];
      found = window_value(index, first, newest, 1'b1, data);
      if (check(found < 0)) begin
        fail($sformatf("record %h at %.3f ns fits no value from write %0d to %0d", data,
                       window_time[transfer], first, newest));
      end else begin
        lowest[lane] = found;
        late += int'(found < acked);
      end
      next[lane] = index + 1;
    end

    for (int l = 0; l < 4; l++)
      while (next[l] < case_base[l] + case_count[l]) begin
        found = window_value(next[l], lowest[l], window_writes - 1, 1'b0, '0);
        if (check(found < 0))
          fail($sformatf("lane %0d lost %h at the end of the stream", l, masked[next[l]][63:0]));
        else
          lowest[l] = found;
        next[l]++;
        dropped++;
      end
    $display("expr_enable: %0d records checked against the write windows, %0d dropped, %0d with the old value %s",
             window_transfers, dropped, late, "after reg_ack");
  endtask

  // Writes spread over one stream. Even writes find match_ready held low, so records wait
  // in the merge and the lanes. Odd writes meet a flowing stream. Two are cut by reg_rst_n.
  task automatic enable_window();
    logic [3:0] values [WINDOW_WRITES] = '{4'h5, 4'hA, 4'h0, 4'hC, 4'h3, 4'h6, 4'h9};
    bit cuts [WINDOW_WRITES] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    longint limit;
    int cut_count;
    write_enable(4'hF);
    window_block[0] = enable_block(4'hF);
    window_request[0] = 0.0;
    window_ack[0] = 0.0;
    window_writes = 1;
    window_transfers = 0;
    window_on = 1'b1;
    cut_count = 0;
    ready_mode = READY_MOSTLY;
    start_stream(0);

    for (int write = 0; write < WINDOW_WRITES; write++) begin
      wait_words((write + 1) * word_count / (WINDOW_WRITES + 1));
      if (write % 2 == 0) begin
        ready_mode = READY_NEVER;
        repeat (100 + pick(600)) @(negedge clk);
      end else begin
        ready_mode = READY_HALF;
      end
      window_write(values[write], cuts[write]);
      cut_count += int'(cuts[write]);
      repeat (1 + pick(30)) @(negedge clk);
      ready_mode = READY_MOSTLY;
    end

    ready_mode = READY_ALWAYS;
    limit = cycle + 4 * longint'(word_count) + 20000;
    while (source_index < word_count && cycle < limit)
      @(negedge clk);
    if (check(cycle >= limit))
      fail($sformatf("%s: %0d of %0d words taken", case_name, source_index, word_count));
    repeat (400) @(negedge clk);
    wait_idle();
    @(negedge clk);
    count_holds = 1'b0;
    window_on = 1'b0;
    reg_expect(REG_WORD_COUNT, 32'(word_count));
    reg_expect(REG_RECORD_COUNT, 32'(window_transfers));
    reg_expect(REG_HOLD_COUNT, 32'(holds));
    $display("expr_enable: %0d writes in mid-stream, %0d cut by reg_rst_n, %0d performed, %0d hold cycles",
             WINDOW_WRITES, cut_count, window_writes - 1, holds);
    check_window();
  endtask

  // REGISTER

  // Each address line flipped from 0x0008 gives ID, a rule word, a table word or an
  // unmapped address. None of them may reach EXPR_ENABLE, and the unmapped ones read 0.
  // The table word is written first, since table words have no reset.
  task automatic enable_register();
    logic [15:0] address;
    logic [31:0] saved;
    for (int value = 0; value < 16; value++)
      write_enable(4'(value));

    write_enable(4'h5);
    for (int line = 0; line < 16; line++) begin
      address = REG_EXPR_ENABLE ^ 16'(1 << line);
      if (line == 15)
        reg_write_word(address, 32'h0);
      reg_read_word(address, saved);
      reg_write_word(address, 32'hFFFF_FFF0);
      reg_expect(REG_EXPR_ENABLE, 32'h5);
      if (line == 3 || line == 12 || line == 15)
        reg_write_word(address, saved);
      else
        reg_expect(address, 32'h0);
    end
    reg_write_word(REG_SEG_START, 32'h0000_000A);
    reg_write_word(REG_CTRL, 32'h0);
    reg_expect(REG_EXPR_ENABLE, 32'h5);
    reg_expect(REG_SEG_START, 32'h0000_000A);

    write_enable(4'hF);
    $display("expr_enable: every value read back with bits [31:4] ignored, %s",
             "no address one line away reaches it, back to 0xF");
  endtask

  // RESETS

  // A reset at each clk cycle of an EXPR_ENABLE write, then a read as the first access.
  // rst_n gives 0xF when reg_ack rose before its release, and the new value otherwise,
  // since the access is then performed after the release. reg_rst_n keeps the old or the
  // new value. Both together always give 0xF.
  task automatic enable_sweep(input reset_kind_t kind);
    logic [31:0] data;
    logic [31:0] expected;
    logic [3:0] current;
    logic [3:0] value;
    realtime begun;
    realtime length;
    realtime ack;
    realtime request;
    bit done;
    int steps;
    int cuts;
    int written;
    string label;

    label = kind == RESET_CORE ? "rst_n" : kind == RESET_REG ? "reg_rst_n" : "both resets";
    current = 4'h6;
    write_enable(current);
    begun = $realtime;
    reg_write_word(REG_EXPR_ENABLE, 32'(current));
    length = $realtime - begun;
    steps = int'(length / period_ns) + SWEEP_EXTRA_CYCLES;
    cuts = 0;
    written = 0;

    for (int step = 0; step < steps; step++) begin
      value = current ^ 4'(1 + pick(15));
      main_random = advance(main_random);
      fork
        reg_access(1'b1, REG_EXPR_ENABLE, {main_random[31:4], value}, data, done);
        begin
          wait (reg_req === 1'b1);
          #(step * period_ns + fraction() * period_ns);
          reset_pulse(kind);
        end
      join
      request = request_rise;
      ack = ack_rise;
      while (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
        @(posedge reg_clk);
      reg_read_word(REG_EXPR_ENABLE, data);

      case (kind)
        RESET_CORE: expected = ack > request && ack < core_release ? ENABLE_RESET : 32'(value);
        RESET_REG: expected = 32'(value);
        default: expected = ENABLE_RESET;
      endcase
      cuts += int'(!done);
      written += int'(data === 32'(value));
      if (check(data !== expected && !(kind == RESET_REG && !done && data === 32'(current))))
        fail($sformatf("%s at step %0d of a write of %h left EXPR_ENABLE at %h, expected %h", label,
                       step, value, data, expected));
      current = data[3:0];
    end
    $display("expr_enable: %s at each of %0d clk cycles of a write of %.1f ns, %0d cut, %0d left the new value",
             label, steps, length, cuts, written);
  endtask

  task automatic enable_resets();
    int dropped;

    // each reset alone and both, then a read in the first reg_clk cycle after
    write_enable(4'h6);
    core_reset_pulse();
    reg_expect(REG_EXPR_ENABLE, ENABLE_RESET);
    write_enable(4'h9);
    reg_reset_pulse();
    reg_expect(REG_EXPR_ENABLE, 32'h9);
    write_enable(4'h3);
    both_reset_pulse();
    reg_expect(REG_EXPR_ENABLE, ENABLE_RESET);
    $display("expr_enable: rst_n sets 0xF, reg_rst_n keeps 0x9, both set 0xF");

    enable_sweep(RESET_CORE);
    enable_sweep(RESET_REG);
    enable_sweep(RESET_BOTH);

    // rst_n in mid-stream
    load_rules();
    write_enable(4'h6);
    expect_enabled(4'h6, dropped);
    start_stream(0);
    wait_words(300 + pick(600));
    #(fraction() * period_ns);
    core_reset_pulse();
    reg_expect(REG_EXPR_ENABLE, ENABLE_RESET);
    $display("expr_enable: rst_n at word %0d of a stream sets 0xF", words_accepted);

    // START keeps the value, for the stream it starts and after it
    load_rules();
    write_enable(4'hA);
    expect_enabled(4'hA, dropped);
    start_stream(0);
    reg_expect(REG_EXPR_ENABLE, 32'hA);
    finish_stream();
    reg_expect(REG_EXPR_ENABLE, 32'hA);
    $display("expr_enable: START keeps 0xA, %0d masked records checked, %0d dropped", record_total,
             dropped);
  endtask

  // THROUGHPUT

  // Expression 0 disabled drops most of the workload's records, and the merge spends a
  // cycle on each of them.
  task automatic enable_throughput();
    int dropped;
    int first;
    real rate;
    load_case("workload");
    load_masks("workload");
    load_rules();
    load_tables();
    write_enable(4'hE);
    expect_enabled(4'hE, dropped);
    ready_mode = READY_MOSTLY;
    start_stream(0);
    wait_words(WINDOW_START_WORD);
    first = words_accepted;
    repeat (WINDOW_CYCLES) @(negedge clk);
    rate = real'(words_accepted - first) * 4.0 * 480.0 / 512.0 / real'(WINDOW_CYCLES);
    $display("FIGURE masked_new_symbols_per_cycle %.4f", rate);
    if (check(rate < REQUIRED_RATE)) begin
      errors = errors + 1;
      $error("expr_enable: %.4f new symbols per cycle with expression 0 disabled, below %.2f", rate,
             REQUIRED_RATE);
    end
    finish_stream();
    $display("expr_enable: workload with expression 0 disabled, %.4f new symbols per cycle, %s",
             rate, $sformatf("%0d records checked, %0d dropped", record_total, dropped));
  endtask

  task automatic run_expr_enable();
    reg_expect(REG_EXPR_ENABLE, ENABLE_RESET);
    load_case("enable");
    load_masks("enable");
    load_rules();
    load_tables();
    ready_mode = READY_MOSTLY;
    enable_each();
    enable_none();
    enable_window();
    enable_register();
    enable_resets();
    enable_throughput();
  endtask

  // RULE REGISTERS

  // Bits that a rule field returns on a read: mask and value, or enable and class.
  function automatic logic [31:0] rule_read_mask(input int field);
    return field == 0 ? 32'hFFFF_FFFF : 32'h8000_0007;
  endfunction

  // A distinct word for every rule field. The enable and class bits carry a code in which
  // each expression and rule index line changes at least one bit, so a write or read that
  // lands one address line away reads wrong. The second pass writes the complement, so
  // every register bit is seen at 0 and at 1.
  function automatic logic [31:0] rule_pattern(input int expression, input int index, input int field,
                                               input bit second);
    logic [3:0] code_columns [7] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h5, 4'h6};
    logic [6:0] line;
    logic [7:0] tag;
    logic [3:0] code;
    logic [31:0] word;
    line = {2'(expression), 5'(index)};
    tag = {1'(field), line};
    code = 4'h0;
    for (int bit_index = 0; bit_index < 7; bit_index++)
      if (line[bit_index])
        code = code ^ code_columns[bit_index];
    if (field == 0)
      word = {~tag, tag ^ 8'h5A, tag, ~tag ^ 8'hC3};
    else
      word = {code[3], ~tag[6:0], tag, tag ^ 8'h96, tag[4:0], code[2:0]};
    return second ? ~word : word;
  endfunction

  // Every field is written once, with the lane bits of the address varied since writes
  // ignore them. The second pass writes in the opposite order, so a write that also lands
  // in another register is the last one there in one of the two passes and shows.
  task automatic rule_pass(input bit second);
    int total;
    int slot;
    int expression;
    int index;
    int field;
    logic [31:0] data;
    logic [31:0] expected;
    total = 4 * rules * 2;
    for (int i = 0; i < total; i++) begin
      slot = second ? total - 1 - i : i;
      expression = slot / (2 * rules);
      index = (slot / 2) % rules;
      field = slot % 2;
      note_live(expression, index);
      reg_write_word(rule_address(expression, index, field, i % 4),
                     rule_pattern(expression, index, field, second));
    end
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < total; i++) begin
        expression = i / (2 * rules);
        index = (i / 2) % rules;
        field = i % 2;
        reg_read_word(rule_address(expression, index, field, lane), data);
        expected = rule_pattern(expression, index, field, second) & rule_read_mask(field);
        if (check(data !== expected))
          fail($sformatf("lane %0d rule %0d of expression %0d field %0d reads %h, expected %h (mask %h)",
                         lane, index, expression, field, data, expected, rule_read_mask(field)));
      end
    $display("rule_registers: pass %0d, %0d rule fields written and read from 4 lanes", int'(second) + 1,
             total);
  endtask

  task automatic run_rule_registers();
    rule_pass(1'b0);
    rule_pass(1'b1);
  endtask

  // RULE CLASSES

  localparam logic [15:0] PROBE_PLAIN = 16'hC000;   // Run-Test/Idle, hit by no rule
  localparam logic [3:0] PROBE_STATE = 4'h2;        // Shift-DR
  localparam logic [3:0] PROBE_FLAGS = 4'h5;        // TRST_N and shift valid
  localparam int PROBE_FIRST_GROUP = 4;
  localparam int PROBE_GROUPS = 56;                 // groups 4 to 59, away from both overlaps
  localparam int PROBE_SEGMENTS = 12;
  localparam int PROBE_SPLITS = 5;
  localparam int MAX_PROBES = 512;
  localparam int FREE_SLOT = 15;                    // above every slot of both families

  logic [15:0] split_value [4][32];
  logic [15:0] split_mask [4][32];
  logic [2:0] split_class [4][32];
  logic [15:0] probe_symbol [0:MAX_PROBES-1];
  bit probe_second [0:MAX_PROBES-1];
  int probe_count;
  int probe_shared;

  // The lowest-numbered rule that hits gives the class, and a symbol that no rule hits is
  // class 0. Every rule of a split is enabled.
  function automatic logic [2:0] reference_class(input int expression, input logic [15:0] symbol);
    for (int index = 0; index < rules; index++)
      if (((symbol ^ split_value[expression][index]) & split_mask[expression][index]) == 16'h0)
        return split_class[expression][index];
    return 3'd0;
  endfunction

  // Decoding tables, the same for every expression. A probe step moves from state 0 to the
  // probe's class and flags its bit 0 at the probe's own symbol. The next step, of two
  // plain symbols, returns to state 0 and flags bits 1 and 2 at its two symbols.
  function automatic logic [7:0] decode_entry(input int state, input int first, input int second);
    if (state != 0 && first == 0 && second == 0)
      return {1'(state >> 2), 1'(state >> 1), 6'd0};
    if (state == 0 && first != 0 && second == 0)
      return {1'b0, 1'(first), 6'(first)};
    if (state == 0 && first == 0 && second != 0)
      return {1'(second), 1'b0, 6'(second)};
    return 8'h00;
  endfunction

  function automatic logic [63:0] decode_word(input int state, input int first);
    logic [63:0] word;
    for (int second = 0; second < 8; second++)
      word[8 * second +: 8] = decode_entry(state, first, second);
    return word;
  endfunction

  task automatic load_decode_tables();
    logic [63:0] word;
    for (int expression = 0; expression < 4; expression++)
      for (int state = 0; state < 8; state++)
        for (int first = 0; first < 8; first++)
          if (state == 0 || first == 0) begin
            word = decode_word(state, first);
            for (int half = 0; half < 2; half++)
              reg_write_word(table_address(expression, state * 8 + first, half, 0), word[32 * half +: 32]);
          end
  endtask

  // Every lane holds before the last step of a group while match_ready is low, and a table
  // read in each expression of each lane then passes through the bank's pin register. The
  // word read leads to state 7, which no probe gives, so a held loop that took its state
  // from the pin register would flag wrongly at the held step.
  task automatic held_table_reads();
    logic [63:0] word;
    ready_mode = READY_NEVER;
    repeat (1500) @(negedge clk);
    if (check(mem_ready !== 1'b0))
      fail("rule_classes: the lanes did not hold with match_ready low");
    word = decode_word(0, 7);
    for (int lane = 0; lane < 4; lane++)
      for (int expression = 0; expression < 4; expression++)
        reg_expect(table_address(expression, 7, 0, lane), word[31:0]);
    ready_mode = READY_MOSTLY;
  endtask

  // Split k puts the rules whose index has bit k clear in family A and the rest in family
  // B (split 4 takes bit 4 against bit 0, to keep both families under 16 rules). An A rule
  // matches the TDI nibble to its slot and a B rule the TDO nibble, so a probe symbol hits
  // at most one rule of each family, and each pair of rules meets in a probe in some split.
  // Slots turn with the expression, A rules take one of two one-hot classes and B rules
  // the third, which also turns with the expression.
  task automatic load_split_rules(input int split);
    int size [2];
    int slot;
    int family;
    logic [2:0] class_code;
    size = '{0, 0};
    for (int index = 0; index < rules; index++) begin
      family = (index >> split) & 1;
      if (split == 4)
        family = family ^ (index & 1);
      size[family]++;
    end
    if (check(size[0] > FREE_SLOT || size[1] > FREE_SLOT)) begin
      fail($sformatf("rule_classes: split %0d gives families of %0d and %0d rules", split, size[0],
                     size[1]));
      finish_bench();
    end
    for (int expression = 0; expression < 4; expression++) begin
      int rank [2];
      rank = '{0, 0};
      for (int index = 0; index < rules; index++) begin
        family = (index >> split) & 1;
        if (split == 4)
          family = family ^ (index & 1);
        slot = (rank[family] + expression) % size[family];
        if (family == 0) begin
          split_value[expression][index] = {PROBE_STATE, 4'(slot), 8'h00};
          split_mask[expression][index] = 16'hFF00;
          class_code = 3'(1 << ((expression + rank[family] % 2) % 3));
        end else begin
          split_value[expression][index] = {PROBE_STATE, 4'h0, 4'(slot), 4'h0};
          split_mask[expression][index] = 16'hF0F0;
          class_code = 3'(1 << ((expression + 2) % 3));
        end
        split_class[expression][index] = class_code;
        rank[family]++;
        note_live(expression, index);
        reg_write_word(rule_address(expression, index, 0, index % 4),
                       {split_mask[expression][index], split_value[expression][index]});
        reg_write_word(rule_address(expression, index, 1, index % 4), {1'b1, 28'd0, class_code});
      end
    end

    // every slot pair, each slot alone and neither, at both symbols of a step
    probe_count = 0;
    probe_shared = 0;
    for (int second = 0; second < 2; second++)
      for (int a = 0; a <= size[0]; a++)
        for (int b = 0; b <= size[1]; b++) begin
          probe_symbol[probe_count] = {PROBE_STATE, 4'(a < size[0] ? a : FREE_SLOT),
                                       4'(b < size[1] ? b : FREE_SLOT), PROBE_FLAGS};
          probe_second[probe_count] = 1'(second);
          if (a < size[0] && b < size[1])
            probe_shared++;
          probe_count++;
        end
  endtask

  // Each lane takes the whole probe list over its three segments, two probes a group.
  task automatic build_probe_case(input int split);
    logic [31:0] probe_flags [0:MAX_PROBES-1];
    logic [2:0] probe_class;
    logic [31:0] flags;
    logic [15:0] symbol;
    logic [25:0] base;
    int segment;
    int group;
    int step;
    int index;
    int total;
    case_name = $sformatf("rule_classes split %0d", split);
    base = 26'h0A0_0000 + 26'(16 * split);
    first_segment = base;
    word_count = 256 * PROBE_SEGMENTS / 2;
    if (check(probe_count > PROBE_SEGMENTS / 4 * PROBE_GROUPS * 2)) begin
      fail($sformatf("rule_classes: %0d probes do not fit", probe_count));
      finish_bench();
    end

    // flags of a probe in the first half of a group
    for (int i = 0; i < probe_count; i++) begin
      probe_flags[i] = '0;
      for (int expression = 0; expression < 4; expression++) begin
        probe_class = reference_class(expression, probe_symbol[i]);
        probe_flags[i][8 * expression + int'(probe_second[i])] = probe_class[0];
        probe_flags[i][8 * expression + 2] = probe_class[1];
        probe_flags[i][8 * expression + 3] = probe_class[2];
      end
    end

    // expected records, in order within each lane
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_base[lane] = total;
      for (segment = lane; segment < PROBE_SEGMENTS; segment += 4)
        for (group = PROBE_FIRST_GROUP; group < PROBE_FIRST_GROUP + PROBE_GROUPS; group++) begin
          index = (segment / 4 * PROBE_GROUPS + group - PROBE_FIRST_GROUP) * 2;
          flags = '0;
          if (index < probe_count)
            flags = probe_flags[index];
          if (index + 1 < probe_count)
            flags = flags | probe_flags[index + 1] << 4;
          if (flags != 0) begin
            records[total] = {base + 26'(segment), 6'(group), flags};
            total++;
          end
        end
      lane_count[lane] = total - lane_base[lane];
    end
    record_total = total;

    // stream
    for (int word = 0; word < word_count; word++)
      for (int half = 0; half < 2; half++) begin
        segment = 2 * (word / 256) + half;
        group = (word % 256) / 4;
        step = word % 4;
        index = (segment / 4 * PROBE_GROUPS + group - PROBE_FIRST_GROUP) * 2 + step / 2;
        symbol = PROBE_PLAIN;
        if (step % 2 == 0 && group >= PROBE_FIRST_GROUP && group < PROBE_FIRST_GROUP + PROBE_GROUPS
            && index < probe_count)
          symbol = probe_symbol[index];
        if (symbol != PROBE_PLAIN && probe_second[index])
          stream[word][32 * half +: 32] = {symbol, PROBE_PLAIN};
        else
          stream[word][32 * half +: 32] = {PROBE_PLAIN, symbol};
      end
  endtask

  task automatic run_rule_classes();
    load_decode_tables();
    ready_mode = READY_MOSTLY;
    for (int split = 0; split < PROBE_SPLITS; split++) begin
      load_split_rules(split);
      build_probe_case(split);
      start_stream(0);
      if (split == 0)
        held_table_reads();
      finish_stream();
      $display("rule_classes: split %0d, %0d probes in every lane, %0d of them hit by two rules",
               split, probe_count, probe_shared);
    end
  endtask

  // HEARTBEAT BITS

  localparam int HEARTBEAT_FIRST_MARK = 4;          // marked groups of the target segment
  localparam int HEARTBEAT_LAST_MARK = 15;
  localparam int HEARTBEAT_PROBE_GROUP = 24;
  localparam int HEARTBEAT_LANE_ENTRIES = 12;       // four record buffer entries and a queue of eight
  localparam int HEARTBEAT_SETTLE = 200;            // clk cycles from the last word to match_ready, 65 past the hold

  int heartbeat_held_group;

  // The merge drops a record with no flag unless its own compare finds a heartbeat, so a
  // wrong heartbeat from a lane never reaches the match stream. It takes one of the lane's
  // record buffer entries instead, and this case turns that into a hold one group early.
  // The target lane gets the target segment as its second one, with match_ready low from
  // the START. Heartbeats of earlier segments and marks at the end of the lane's first
  // segment fill the match stream and skid registers, and the marks of the target segment
  // then fill the lane's buffers and queue.
  task automatic build_heartbeat_case(input int lane, input logic [25:0] target);
    logic [25:0] number;
    logic [15:0] symbol [2];
    logic [31:0] flags;
    int segments;
    int segment;
    int waiting;
    int total;
    int taken;
    case_name = $sformatf("heartbeat_bits lane %0d segment %h", lane, target);
    first_segment = target - 26'(4 + lane);
    segments = lane < 2 ? 6 : 8;
    word_count = 128 * segments;

    // marks
    clear_marks();
    waiting = 0;
    for (int s = 0; s < 4 + lane; s++) begin
      number = first_segment + 26'(s);
      if (number[23:0] == 24'd0)
        waiting++;
    end
    for (int group = 62 + waiting; group < 64; group++)
      marked[lane][group] = 1'b1;
    for (int group = HEARTBEAT_FIRST_MARK; group <= HEARTBEAT_LAST_MARK; group++)
      marked[4 + lane][group] = 1'b1;
    marked[4 + lane][HEARTBEAT_PROBE_GROUP] = 1'b1;
    for (int s = 1; s < segments; s++)
      for (int group = 0; group < 4; group++)
        marked[s][group] = marked[s - 1][60 + group];

    // stream
    for (int word = 0; word < word_count; word++)
      for (int half = 0; half < 2; half++) begin
        segment = 2 * (word / 256) + half;
        symbol[half] = (word % 4 == 0 && marked[segment][(word % 256) / 4]) ? MARK_SYMBOL
                                                                          : PLAIN_SYMBOL;
        stream[word][32 * half +: 32] = {PLAIN_SYMBOL, symbol[half]};
      end

    // records and the held group
    total = 0;
    heartbeat_held_group = -1;
    for (int l = 0; l < 4; l++) begin
      lane_base[l] = total;
      taken = 0;
      for (int s = l; s < segments; s += 4)
        for (int group = 0; group < 64; group++) begin
          number = first_segment + 26'(s);
          flags = marked[s][group] && (group >= 4 || s == 0) ? MARK_FLAGS : 32'h0;
          if (flags != 0 || (group == 0 && number[23:0] == 24'd0)) begin
            records[total] = {number, 6'(group), flags};
            total++;
            if (s == 4 + lane) begin
              taken++;
              if (taken == HEARTBEAT_LANE_ENTRIES)
                heartbeat_held_group = group + 1;
            end
          end
        end
      lane_count[l] = total - lane_base[l];
    end
    record_total = total;
  endtask

  task automatic heartbeat_stream(input int lane, input logic [25:0] target);
    longint limit;
    int expected;
    build_heartbeat_case(lane, target);
    ready_mode = READY_NEVER;
    arm_stall_monitor({target, 6'(HEARTBEAT_PROBE_GROUP), MARK_FLAGS});
    start_stream(0);
    stall_wait(case_name, word_count, 1'b0);
    repeat (HEARTBEAT_SETTLE) @(negedge clk);
    ready_mode = READY_ALWAYS;

    limit = cycle + 20000;
    while (lanes_done() < 4 && cycle < limit)
      @(negedge clk);
    if (check(cycle >= limit)) begin
      fail($sformatf("%s: records per lane %0d/%0d %0d/%0d %0d/%0d %0d/%0d", case_name,
                     lane_next[0], lane_count[0], lane_next[1], lane_count[1], lane_next[2],
                     lane_count[2], lane_next[3], lane_count[3]));
      finish_bench();
    end
    wait_idle();
    @(negedge clk);
    count_holds = 1'b0;
    stall_watch = 1'b0;
    reg_expect(REG_WORD_COUNT, 32'(word_count));
    reg_expect(REG_RECORD_COUNT, 32'(record_total));
    reg_expect(REG_HOLD_COUNT, 32'(holds));
    if (check(holds != 0))
      fail($sformatf("%s: the memory stream waited %0d cycles", case_name, holds));

    expected = HELD_STEP_DELAY + 2 * 4 * (HEARTBEAT_PROBE_GROUP - heartbeat_held_group) + RECORD_DELAY;
    if (check(ready_cycle < 0 || probe_cycle < 0))
      fail($sformatf("%s: match_ready at %0d, probe record at %0d", case_name, ready_cycle,
                     probe_cycle));
    else if (check(probe_cycle - ready_cycle != expected))
      fail($sformatf("%s: probe record %0d cycles after match_ready rose, expected %0d for a hold before group %0d ends",
                     case_name, probe_cycle - ready_cycle, expected, heartbeat_held_group));
    $display("%s: %s, %0d records checked, held before group %0d ends, probe record %0d cycles after match_ready",
             case_name, target[23:0] == 24'd0 ? "heartbeat" : "no heartbeat", record_total,
             heartbeat_held_group, probe_cycle - ready_cycle);
  endtask

  // Every bit of the compare alone, with bits 25:24 turning, and bits 23:0 zero under each
  // value of bits 25:24. Each lane takes about a second, so the run covers one lane, lane 0
  // unless +heartbeat_lane names another.
  task automatic run_heartbeat_bits();
    logic [23:0] alone;
    int lane;
    int zero;
    int previous_errors;
    if (!$value$plusargs("heartbeat_lane=%d", lane))
      lane = 0;
    if (check(lane < 0 || lane > 3)) begin
      fail($sformatf("heartbeat_bits: no lane %0d", lane));
      finish_bench();
    end

    // rules that earlier runs left enabled
    note_live(0, -1);
    for (int expression = 0; expression < 4; expression++) begin
      for (int index = 1; index < rules; index++)
        if (slot_live[expression][index])
          reg_write_word(rule_address(expression, index, 1, 0), 32'h0);
      for (int index = 0; index < 32; index++)
        slot_live[expression][index] = index == 0;
    end
    load_mark_tables();
    reg_write_word(REG_EXPR_ENABLE, ENABLE_RESET);

    alone = '0;
    for (int position = 0; position < 24; position++) begin
      previous_errors = errors;
      heartbeat_stream(lane, 26'(position % 4) << 24 | 26'(1) << position);
      alone[position] = errors == previous_errors;
    end
    zero = 0;
    for (int upper = 0; upper < 4; upper++) begin
      previous_errors = errors;
      heartbeat_stream(lane, 26'(upper) << 24);
      zero += int'(errors == previous_errors);
    end
    $display("heartbeat_bits: lane %0d, bits 23:0 with one bit set pass for bits %h, bits 23:0 zero pass for %0d of 4 values of bits 25:24",
             lane, alone, zero);
  endtask

  // TESTS

  function automatic bit known_test(input string name);
    case (name)
      "workload", "random", "dense", "table_access", "reset_core", "reset_reg", "reset_both",
      "backpressure", "start", "heartbeat", "stall_resume", "expr_enable", "rule_registers",
      "rule_classes", "heartbeat_bits", "match_stall": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "dense": run_dense();
      "table_access": run_table_access();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "backpressure": run_backpressure();
      "start": run_start();
      "heartbeat": run_heartbeat();
      "stall_resume": run_stall_resume();
      "expr_enable": run_expr_enable();
      "rule_registers": run_rule_registers();
      "rule_classes": run_rule_classes();
      "heartbeat_bits": run_heartbeat_bits();
      "match_stall": run_match_stall();
      default: fail({"no run named ", test_name});
    endcase
  endtask

  // The bench state that a test starts from. Reset epochs, cycle counts, the monitors'
  // history and the random generators run on from the test before.
  task automatic begin_test();
    errors = 0;
    checks = 0;
    checks_on = 1'b0;
    watchdog_end = $realtime + WATCHDOG_NS;

    source_on = 1'b0;
    source_restart = 1'b0;
    source_index = 0;
    source_end = 0;
    source_gap = 0;
    words_accepted = 0;
    count_holds = 1'b0;
    holds = 0;
    ready_mode = READY_ALWAYS;
    burst_left = 0;
    stream_epoch = -1;
    started_epoch = -1;
    records_received = 0;
    half_toggle = 1'b0;
    stall_watch = 1'b0;
    traffic_on = 1'b0;
    traffic_count = 0;
    window_on = 1'b0;
    window_transfers = 0;
    window_writes = 0;
    enable_count = 0;
    case_total = 0;
    rules = 8;
    case_rules = 8;
    for (int expression = 0; expression < 4; expression++) begin
      for (int rule = 0; rule < 32; rule++)
        rule_slot[expression][rule] = rule;
      for (int index = 0; index < 32; index++)
        slot_live[expression][index] = 1'b0;
    end
    host_edge = -1.0;
    ack_seen = 0.0;
    core_release = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_next[lane] = 0;
      lane_count[lane] = 0;
      lane_base[lane] = 0;
    end
  endtask

  // MATCH STALL

  localparam logic [25:0] STALL_SEGMENT = 26'h3F0;
  localparam int TRIAL_READ_CLK_CYCLES = 5;           // clk side of a STATUS read
  localparam int TRIAL_READ_REG_EDGES = 4;            // reg_clk side of a STATUS read
  localparam int TRIAL_SPARE_EDGES = 5;               // read starts beyond a read's own span
  localparam int TRIAL_LIMIT = 4000;                  // clk cycles from the stream to its record

  int trial_shifts;                                   // clk cycles in a reg_clk period
  int trial_edges;                                    // read starts swept around the stall

  int stall_cycles = 0;
  realtime stall_end = 0.0;
  realtime trial_edge = 0.0;
  int trial_early;
  int trial_late;
  int trial_between;
  int trial_reported;
  realtime early_margin;                             // closest stall end before a read's sample
  realtime late_margin;                              // closest stall start after a read's reg_ack

  // The stream is shifted by every clk cycle of a reg_clk period. The read starts span a
  // read, whose clk side is the request synchroniser with its phase and two cycles to the
  // acknowledge, and whose reg_clk side is the edge that takes it, the acknowledge
  // synchroniser and reg_ack, with three more starts before the stall and two after it.
  task automatic derive_trial_windows();
    trial_shifts = periods_up(REG_PERIOD_NS, period_ns);
    trial_edges = TRIAL_READ_REG_EDGES + periods_up(TRIAL_READ_CLK_CYCLES * period_ns, REG_PERIOD_NS)
                  + TRIAL_SPARE_EDGES;
    $display("dse_tb: match stall windows: trial shifts %0d, trial edges %0d", trial_shifts,
             trial_edges);
  endtask

  // cycles with match_valid 1 and match_ready 0, and the end of the last one
  always @(posedge clk) begin : stall_count
    if (checks_on && match_valid === 1'b1 && match_ready === 1'b0) begin
      stall_cycles = stall_cycles + 1;
      stall_end = $realtime;
    end
  end

  task automatic wait_record(input string label);
    longint limit;
    limit = cycle + TRIAL_LIMIT;
    while (match_valid !== 1'b1 && cycle < limit)
      @(negedge clk);
    if (check(match_valid !== 1'b1)) begin
      fail($sformatf("%s: no record within %0d cycles", label, TRIAL_LIMIT));
      finish_bench();
    end
  endtask

  // match_ready rises in the cycle after the first record appears, so exactly one cycle stalls
  task automatic one_stall(input string label);
    wait_record(label);
    ready_mode = READY_ALWAYS;
  endtask

  // START with match_ready low and no word offered, then a STATUS read that must show the
  // flag cleared
  task automatic trial_start();
    reg_write_word(REG_SEG_START, 32'(first_segment));
    arm_scoreboard();
    @(negedge clk);
    source_on = 1'b0;
    source_restart = 1'b1;
    started_epoch = core_reset_epoch;
    ready_mode = READY_NEVER;
    reg_write_word(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h1, 32'hD);
    trial_edge = $realtime;
  endtask

  task automatic finish_trial(input string label, input logic [31:0] status, input int stalls);
    longint limit;
    limit = cycle + 4 * longint'(word_count) + TRIAL_LIMIT;
    while ((source_index < word_count || lanes_done() < 4) && cycle < limit)
      @(negedge clk);
    if (check(cycle >= limit))
      fail($sformatf("%s: %0d of %0d words taken, %0d records", label, source_index, word_count,
                     records_received));
    wait_idle();
    reg_expect(REG_STATUS, status);
    if (check(stall_cycles != stalls))
      fail($sformatf("%s: %0d stall cycles, expected %0d", label, stall_cycles, stalls));
  endtask

  // One stall cycle in the built case. With lead 0 or more a STATUS read starts at the
  // lead-th reg_clk edge after the START's read, and is judged against the read window.
  // The stream waits shift clk cycles, which moves the stall against the reg_clk edges.
  task automatic stall_trial(input string label, input int shift, input int lead, input int end_word);
    logic [31:0] status;
    realtime sampled;
    realtime acknowledged;
    realtime stall_begin;
    longint limit;
    int stalls;
    trial_start();
    stalls = stall_cycles;
    fork
      begin
        repeat (shift) @(negedge clk);
        words_accepted = 0;
        offer_stream(end_word, 0);
        one_stall(label);
      end
      if (lead >= 0) begin
        repeat (lead) @(negedge reg_clk);
        reg_read_word(REG_STATUS, status);
        sampled = request_rise + REG_PERIOD_NS;
        acknowledged = ack_rise;
      end
    join
    @(negedge clk);
    limit = cycle + 4 * longint'(word_count) + TRIAL_LIMIT;
    while (source_index < end_word && cycle < limit)
      @(negedge clk);
    if (check(stall_cycles != stalls + 1))
      fail($sformatf("%s: %0d stall cycles, expected one", label, stall_cycles - stalls));

    // window of the read
    if (lead >= 0) begin
      stall_begin = stall_end - period_ns;
      if (check((status & 32'hFFFF_FFF5) !== 32'h1))
        fail($sformatf("%s: STATUS %h during a stream", label, status));
      if (stall_end < sampled) begin
        trial_early++;
        if (sampled - stall_end < early_margin)
          early_margin = sampled - stall_end;
        if (check(!status[3]))
          fail($sformatf("%s: stall cycle ended at %.3f ns, reg_req sampled at %.3f ns, STATUS %h",
                         label, stall_end, sampled, status));
      end else if (stall_begin > acknowledged) begin
        trial_late++;
        if (stall_begin - acknowledged < late_margin)
          late_margin = stall_begin - acknowledged;
        if (check(status[3]))
          fail($sformatf("%s: stall cycle began at %.3f ns, reg_ack rose at %.3f ns, STATUS %h",
                         label, stall_begin, acknowledged, status));
      end else begin
        trial_between++;
        trial_reported += int'(status[3]);
      end
    end

    if (end_word >= word_count)
      finish_trial(label, 32'hB, stalls + 1);
  endtask

  // The first trial finds the stall's distance from the START's read. The others move the
  // read start over the reg_clk edges around it, each at every clk offset of the stream
  // within a reg_clk period, so that reads begin both after the stall and before it.
  task automatic stall_window();
    int base;
    trial_early = 0;
    trial_late = 0;
    trial_between = 0;
    trial_reported = 0;
    early_margin = 1.0e9;
    late_margin = 1.0e9;
    clear_marks();
    marked[0][0] = 1'b1;
    build_stall_case("stall window", STALL_SEGMENT, 1);
    stall_trial("stall window", 0, -1, word_count);
    base = int'($floor((stall_end - trial_edge) / REG_PERIOD_NS));
    for (int lead = base - trial_edges + 2; lead <= base + 1; lead++)
      for (int shift = 0; shift < trial_shifts; shift++)
        stall_trial($sformatf("stall window, lead %0d, shift %0d", lead, shift), shift, lead,
                    word_count);
    if (check(trial_early == 0 || trial_late == 0))
      fail($sformatf("stall window: %0d reads after the stall and %0d before it", trial_early,
                     trial_late));
    $display("match_stall: %0d reads after a single stall cycle, %0d before it, %0d within the window (%0d reported)",
             trial_early, trial_late, trial_between, trial_reported);
    $display("match_stall: closest stall %.3f ns before reg_req was sampled, %.3f ns after reg_ack rose",
             early_margin, late_margin);
  endtask

  // A START while the second segment pair is partly taken is ignored and keeps the flag.
  task automatic stall_ignored_start();
    int stalls;
    clear_marks();
    marked[0][0] = 1'b1;
    build_stall_case("ignored START", STALL_SEGMENT + 26'h10, 2);
    stall_trial("ignored START", 0, -1, 256 + 100);
    stalls = stall_cycles;
    reg_write_word(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'hD);
    resume_stream(word_count);
    finish_trial("ignored START", 32'hF, stalls);
    $display("match_stall: START while not idle sets START_IGNORED and keeps MATCH_STALL");
  endtask

  // Each reset while records wait with match_ready low, then STATUS in the first reg_clk
  // cycle after it.
  task automatic stall_resets();
    clear_marks();
    for (int group = 0; group < 16; group++)
      marked[0][group] = 1'b1;
    build_stall_case("stall resets", STALL_SEGMENT + 26'h20, 1);
    trial_start();
    words_accepted = 0;
    offer_stream(word_count, 0);
    wait_record("stall resets");
    repeat (40 + pick(40)) @(negedge clk);
    #(fraction() * period_ns);
    reg_reset_pulse();
    reg_expect(REG_STATUS, 32'h9);
    reg_expect(REG_ID, ID_VALUE);
    #(fraction() * period_ns);
    core_reset_pulse();
    reg_expect(REG_STATUS, 32'h2);
    @(negedge clk);
    source_on = 1'b0;
    ready_mode = READY_ALWAYS;
    $display("match_stall: reg_rst_n in a stall keeps the flag, rst_n clears it");

    // both resets after a stall
    load_mark_tables();
    clear_marks();
    marked[0][0] = 1'b1;
    build_stall_case("both resets", STALL_SEGMENT + 26'h30, 1);
    stall_trial("both resets", 0, -1, word_count);
    both_reset_pulse();
    reg_expect(REG_STATUS, 32'h2);
    $display("match_stall: both resets clear the flag");
  endtask

  // The dense case at full rate with match_ready held high never stalls.
  task automatic stall_free_stream();
    int stalls;
    load_case("dense");
    load_rules();
    load_tables();
    ready_mode = READY_ALWAYS;
    stalls = stall_cycles;
    start_stream(0);
    fork
      measure("match_stall", 1'b0);
      begin
        wait_words(1024);
        reg_expect(REG_STATUS, 32'h1, 32'hB);
      end
    join
    finish_stream();
    reg_expect(REG_STATUS, 32'h3);
    if (check(stall_cycles != stalls))
      fail($sformatf("match_stall: %0d stall cycles with match_ready high", stall_cycles - stalls));
  endtask

  task automatic run_match_stall();
    reg_expect(REG_STATUS, 32'h2);
    load_mark_tables();
    stall_window();
    stall_ignored_start();
    reg_reset_pulse();
    reg_expect(REG_STATUS, 32'hF);
    $display("match_stall: reg_rst_n alone keeps STATUS at %h", 32'hF);
    stall_resets();
    stall_free_stream();
  endtask

  // MAIN

  initial begin : main
    string tests [$];
    int first;

    errors = 0;
    checks = 0;
    checks_on = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    mem_valid = 1'b0;
    mem_data = '0;
    match_ready = 1'b0;
    pass_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    core_low_edges = 0;
    core_reset_epoch = 0;
    reg_low_edges = 0;
    reg_reset_epoch = 0;
    request_epoch = 0;
    live_epoch = 0;
    stall_cycle = 0;
    request_rise = 0.0;
    ack_rise = 0.0;
    pass_samples = 0;
    last_valid_stalled = 1'b0;
    last_match_data = '0;
    last_req = 1'b0;
    last_ack = 1'b0;
    last_write = 1'b0;
    last_rdata = '0;

    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    main_random = advance(32'h9E37_79B9 ^ 32'(seed));
    source_random = advance(main_random ^ 32'h0000_5EED);
    sink_random = advance(main_random ^ 32'h00AB_0000);
    pass_random = advance(main_random ^ 32'h0C00_0000);
    traffic_random = advance(main_random ^ 32'h7000_0003);
    reg_phase_ns = 1.37 + 20.0 * fraction();
    $display("dse_tb: test %s, seed %0d, clk %.3f ns, reg_clk 25 ns from %.3f ns",
             test_list, seed, period_ns, reg_phase_ns);

    // tests in the order given, each checked by name before any runs
    first = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    foreach (tests[i]) begin
      test_name = tests[i];
      if (check(!known_test(test_name))) begin
        fail($sformatf("no run named \"%s\" in %s", test_name, test_list));
        finish_bench();
      end
    end

    derive_windows();
    derive_trial_windows();
    run_clocks();
    foreach (tests[i]) begin
      test_name = tests[i];
      begin_test();
      power_on();
      run_test();
      finish_test();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
