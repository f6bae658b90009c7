module group_probe;
  timeunit 1ns;
  timeprecision 1ps;

  // The testbench's throughput window, which is also the power window.
  localparam int WINDOW_START_WORD = 512;
  localparam int WINDOW_CYCLES = 4 * 512;

  localparam int LANES = 4;
  localparam int LANE_GROUPS = 15;
  localparam int ENTRIES = 16;               // merge record buffers, four a lane
  localparam int CONFIG_GROUPS = 6;
  localparam int PORT_GROUPS = 2;            // on reg_clk

  // LOAD CONDITIONS
  // Each is the condition under which the group takes new data, written with signals that both the free-running
  // and the gated RTL hold, so that one probe serves both.
  logic [LANE_GROUPS-1:0]   lane_load [LANES];
  logic [ENTRIES-1:0]       entry_load;
  logic [CONFIG_GROUPS-1:0] config_load;
  logic [PORT_GROUPS-1:0]   port_load;

`define QUEUE_LOAD(lane, entry) \
  assign lane_load[lane][1 + entry] = dse_tb.dut.u_lane``lane.u_records.record_push_q \
                                      && dse_tb.dut.u_lane``lane.u_records.write_pointer_q == 3'd``entry;

`define LANE_LOADS(lane) \
  assign lane_load[lane][0] = dse_tb.dut.u_lane``lane.u_records.push; \
  `QUEUE_LOAD(lane, 0) \
  `QUEUE_LOAD(lane, 1) \
  `QUEUE_LOAD(lane, 2) \
  `QUEUE_LOAD(lane, 3) \
  `QUEUE_LOAD(lane, 4) \
  `QUEUE_LOAD(lane, 5) \
  `QUEUE_LOAD(lane, 6) \
  `QUEUE_LOAD(lane, 7) \
  assign lane_load[lane][9] = dse_tb.dut.u_lane``lane.u_records.send; \
  assign lane_load[lane][10] = dse_tb.dut.u_lane``lane.u_control.cfg_valid_q; \
  assign lane_load[lane][11] = dse_tb.dut.u_lane``lane.u_control.step_go && dse_tb.dut.u_lane``lane.u_control.head_first; \
  assign lane_load[lane][12] = (dse_tb.dut.u_lane``lane.u_control.rule_done \
                                && !dse_tb.dut.u_lane``lane.u_control.request_write_q) \
                               || dse_tb.dut.u_lane``lane.u_control.table_select_q; \
  assign lane_load[lane][13] = dse_tb.dut.u_lane``lane.u_capture.slot_written \
                               && dse_tb.dut.u_lane``lane.u_capture.write_slot_q == 1'b0; \
  assign lane_load[lane][14] = dse_tb.dut.u_lane``lane.u_capture.slot_written \
                               && dse_tb.dut.u_lane``lane.u_capture.write_slot_q == 1'b1;

  `LANE_LOADS(0)
  `LANE_LOADS(1)
  `LANE_LOADS(2)
  `LANE_LOADS(3)

  for (genvar lane = 0; lane < 4; lane++) begin : g_merge
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      assign entry_load[4 * lane + entry] = dse_tb.dut.u_merge.rec_valid_q[lane]
                                            && dse_tb.dut.u_merge.write_pointer_q[lane] == 2'(entry);
    end
  end

  assign config_load[0] = dse_tb.dut.u_config.take;
  assign config_load[1] = dse_tb.dut.u_config.decode_lane;
  assign config_load[2] = dse_tb.dut.u_config.local_write && dse_tb.dut.u_config.access_addr_q == 16'h0004;
  assign config_load[3] = dse_tb.dut.u_config.decode_local || dse_tb.dut.u_config.finish_lane;
  assign config_load[4] = dse_tb.dut.u_config.start_taken || dse_tb.dut.u_config.record_sent;
  assign config_load[5] = dse_tb.dut.u_config.start_taken || dse_tb.dut.u_config.hold_cycle;

  assign port_load[0] = dse_tb.dut.u_regs.take;
  assign port_load[1] = dse_tb.dut.u_regs.req_level && dse_tb.dut.u_regs.ack_seen;

  // NAMES
  string lane_names [LANE_GROUPS] = '{"record_q", "queue_q[0]", "queue_q[1]", "queue_q[2]", "queue_q[3]", "queue_q[4]",
                                      "queue_q[5]", "queue_q[6]", "queue_q[7]", "rec_data", "request", "segment",
                                      "cfg_rdata", "capture_slot[0]", "capture_slot[1]"};
  string config_names [CONFIG_GROUPS] = '{"access", "decode", "seg_start_q", "rdata_hold", "record_count_q",
                                          "hold_count_q"};
  string port_names [PORT_GROUPS] = '{"hold", "reg_rdata"};

  // WINDOW
  // The window opens at the falling clk edge at which the testbench sees its starting word, as the testbench's own
  // measurement does, and closes WINDOW_CYCLES falling edges later.
  bit window_seen;
  bit window_open;
  int window_left;
  realtime window_from_ns;
  realtime window_to_ns;

  always @(negedge dse_tb.clk) begin
    if (!window_seen && dse_tb.words_accepted >= WINDOW_START_WORD) begin
      window_seen = 1'b1;
      window_open = 1'b1;
      window_left = WINDOW_CYCLES;
      window_from_ns = $realtime;
    end else if (window_open) begin
      window_left--;
      if (window_left == 0) begin
        window_open = 1'b0;
        window_to_ns = $realtime;
      end
    end
  end

  // COUNTS
  // A condition is read at the rising edge that it would load on. An unknown value counts as no load.
  longint clk_cycles;
  longint reg_cycles;
  longint lane_loads [LANES][LANE_GROUPS];
  longint entry_loads [ENTRIES];
  longint config_loads [CONFIG_GROUPS];
  longint port_loads [PORT_GROUPS];

  always @(posedge dse_tb.clk) begin
    if (window_open) begin
      clk_cycles++;
      for (int lane = 0; lane < LANES; lane++)
        for (int group = 0; group < LANE_GROUPS; group++)
          lane_loads[lane][group] += (lane_load[lane][group] === 1'b1);
      for (int entry = 0; entry < ENTRIES; entry++)
        entry_loads[entry] += (entry_load[entry] === 1'b1);
      for (int group = 0; group < CONFIG_GROUPS; group++)
        config_loads[group] += (config_load[group] === 1'b1);
    end
  end

  always @(posedge dse_tb.reg_clk) begin
    if (window_open) begin
      reg_cycles++;
      for (int group = 0; group < PORT_GROUPS; group++)
        port_loads[group] += (port_load[group] === 1'b1);
    end
  end

  // REPORT
  final begin
    if (window_seen && !window_open) begin
      $display("PROBE window %.3f %.3f ns", window_from_ns, window_to_ns);
      $display("PROBE cycles clk %0d", clk_cycles);
      $display("PROBE cycles reg_clk %0d", reg_cycles);
      for (int lane = 0; lane < LANES; lane++)
        for (int group = 0; group < LANE_GROUPS; group++)
          $display("PROBE loads lane%0d %s clk %0d", lane, lane_names[group], lane_loads[lane][group]);
      for (int entry = 0; entry < ENTRIES; entry++)
        $display("PROBE loads top entry_q[%0d][%0d] clk %0d", entry / 4, entry % 4, entry_loads[entry]);
      for (int group = 0; group < CONFIG_GROUPS; group++)
        $display("PROBE loads top %s clk %0d", config_names[group], config_loads[group]);
      for (int group = 0; group < PORT_GROUPS; group++)
        $display("PROBE loads top %s reg_clk %0d", port_names[group], port_loads[group]);
    end else begin
      $display("PROBE window incomplete");
    end
  end

endmodule
