// Four-state run after reset
`timescale 1ns / 1ps

module four_state_tb;

  localparam int LANES = 8;
  localparam int RUN_CYCLES = 440;
  localparam int LATENCY = 222;
  localparam int CORE_RELEASE_CYCLE = 24;
  localparam int SIDEBAND_RELEASE_EDGE = 6;
  localparam int SIDEBAND_RESET_EDGE = 120;
  localparam int SIDEBAND_RESET_EDGES = 4;
  localparam int TRAFFIC_CYCLE = 64;
  localparam int RESTART_WAIT_EDGES = 40;
  localparam int PROGRESS_EVERY = 100;
  localparam int SHOW_LIMIT = 20;
  localparam int MAX_POP = 4;
  localparam realtime CORE_PERIOD = 0.943;
  localparam realtime CORE_HIGH = 0.471;
  localparam realtime SIDEBAND_PERIOD = 2.5;
  localparam realtime SIDEBAND_START = 0.7;
  localparam realtime RESET_ASSERT_TIME = 0.2;

  // Character classes, by what the output must show
  localparam int CLASS_NONE = 0;
  localparam int CLASS_DATA = 1;
  localparam int CLASS_CONTROL = 2;
  localparam int CLASS_RAW = 3;
  localparam int CLASS_FRAMED = 4;

  localparam logic [15:0] CODE_SR = 16'h3C5A;
  localparam logic [15:0] CODE_GAP = 16'h55AA;

  localparam logic [3:0] TYPE_CONFIG_WRITE = 4'd1;
  localparam logic [3:0] TYPE_CONFIG_READ = 4'd2;
  localparam logic [3:0] TYPE_RESTART = 4'd8;
  localparam logic [3:0] TYPE_CREDIT = 4'd9;
  localparam logic [3:0] TYPE_READ_DATA = 4'd10;

  localparam logic [11:0] ADDRESS_LINK_CTRL = 12'h100;
  localparam logic [11:0] ADDRESS_PALETTE = 12'h213;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h0F0;
  localparam logic [24:0] RESTART_PLACES = {5'd8, 5'd16, 5'd16, 5'd8, 5'd8};

  // Clocks, resets and ports
  logic clk_core = 1'b0;
  logic clk_sb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_sb_n = 1'b1;

  logic [LANES-1:0][1:0] rx_valid = '0;
  logic [LANES-1:0][35:0] rx_data = '0;
  wire [LANES-1:0][1:0] tx_valid;
  wire [LANES-1:0][35:0] tx_data;

  logic sb_in_valid = 1'b0;
  wire sb_in_ready;
  logic sb_in_first = 1'b0;
  logic [63:0] sb_in_data = '0;
  wire sb_out_valid;
  logic sb_out_ready = 1'b1;
  wire sb_out_first;
  wire [63:0] sb_out_data;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic test_mode = 1'b0;

  kankan_frl dut (
    .clk_core (clk_core),
    .clk_sb (clk_sb),
    .rst_core_n (rst_core_n),
    .rst_sb_n (rst_sb_n),
    .rx_lane0_valid (rx_valid[0]),
    .rx_lane0_data (rx_data[0]),
    .rx_lane1_valid (rx_valid[1]),
    .rx_lane1_data (rx_data[1]),
    .rx_lane2_valid (rx_valid[2]),
    .rx_lane2_data (rx_data[2]),
    .rx_lane3_valid (rx_valid[3]),
    .rx_lane3_data (rx_data[3]),
    .rx_lane4_valid (rx_valid[4]),
    .rx_lane4_data (rx_data[4]),
    .rx_lane5_valid (rx_valid[5]),
    .rx_lane5_data (rx_data[5]),
    .rx_lane6_valid (rx_valid[6]),
    .rx_lane6_data (rx_data[6]),
    .rx_lane7_valid (rx_valid[7]),
    .rx_lane7_data (rx_data[7]),
    .tx_lane0_valid (tx_valid[0]),
    .tx_lane0_data (tx_data[0]),
    .tx_lane1_valid (tx_valid[1]),
    .tx_lane1_data (tx_data[1]),
    .tx_lane2_valid (tx_valid[2]),
    .tx_lane2_data (tx_data[2]),
    .tx_lane3_valid (tx_valid[3]),
    .tx_lane3_data (tx_data[3]),
    .tx_lane4_valid (tx_valid[4]),
    .tx_lane4_data (tx_data[4]),
    .tx_lane5_valid (tx_valid[5]),
    .tx_lane5_data (tx_data[5]),
    .tx_lane6_valid (tx_valid[6]),
    .tx_lane6_data (tx_data[6]),
    .tx_lane7_valid (tx_valid[7]),
    .tx_lane7_data (tx_data[7]),
    .sb_in_valid (sb_in_valid),
    .sb_in_ready (sb_in_ready),
    .sb_in_first (sb_in_first),
    .sb_in_data (sb_in_data),
    .sb_out_valid (sb_out_valid),
    .sb_out_ready (sb_out_ready),
    .sb_out_first (sb_out_first),
    .sb_out_data (sb_out_data),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .test_mode (test_mode)
  );

  // Lane stimulus and what must come out
  logic [1:0] plan_valid [LANES][RUN_CYCLES];
  logic [1:0][17:0] plan_character [LANES][RUN_CYCLES];
  int plan_class [LANES][RUN_CYCLES][2];
  logic [1:0] sent_valid [LANES][RUN_CYCLES];
  logic [1:0][17:0] sent_character [LANES][RUN_CYCLES];
  int sent_class [LANES][RUN_CYCLES][2];

  // Sideband words to send and READ_DATA words expected
  logic [64:0] send_queue [$];
  logic [63:0] read_expected [$];
  logic [35:0] palette_value;

  int core_cycle;
  int sideband_edge;
  bit started = 1'b0;
  bit core_done = 1'b0;
  int core_low_edges;
  int sideband_low_edges;
  bit core_checking = 1'b0;
  bit sideband_checking = 1'b0;
  int core_check_start;
  int sideband_check_start;

  int unknown_count;
  int rule_count;
  int shown;
  int characters_in;
  int characters_out;
  int framed_as_received;
  int framed_out;
  int largest_pop;

  bit restart_expected;
  int restart_count;
  int restart_edge;
  int credit_count;
  int read_count;
  bit ready_check_due;
  bit offer_taken;

  // Report a fault with the port and the cycle
  task automatic report_fault(bit unknown, string port, string clock_name, int cycle, string text);
    if (unknown)
      unknown_count++;
    else
      rule_count++;
    shown++;
    if (shown <= SHOW_LIMIT)
      $error("%s, %s cycle %0d: %s", port, clock_name, cycle, text);
    else if (shown == SHOW_LIMIT + 1)
      $display("further faults are counted but not shown");
  endtask

  // Build characters in either form
  function automatic logic [17:0] data_character(logic [15:0] body, bit inverted);
    return inverted ? {2'b10, ~body} : {2'b01, body};
  endfunction

  function automatic logic [17:0] control_character(logic [15:0] code, bit inverted);
    return inverted ? {2'b11, ~code} : {2'b00, code};
  endfunction

  // Read a character as data or control and its body, whatever its form
  function automatic logic [16:0] meaning(logic [17:0] character);
    return {character[17] ^ character[16], character[17] ? ~character[15:0] : character[15:0]};
  endfunction

  // Place one character in the plan
  task automatic plan_slot(int lane, int cycle, int slot, logic [17:0] character, int kind);
    plan_valid[lane][cycle][slot] = 1'b1;
    plan_character[lane][cycle][slot] = character;
    plan_class[lane][cycle][slot] = kind;
  endtask

  // Plan the lane traffic
  // Lane 1 offers a character in the cycle in which the core reset rises and in
  // the two after it, and only the last is taken. Lane 0 sends unframed
  // characters, a code violation and a GAP, then an SR and one codeword.
  task automatic build_plan();
    int cycle;
    int data_left;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < RUN_CYCLES; index++) begin
        plan_valid[lane][index] = 2'b00;
        plan_character[lane][index] = '0;
        sent_valid[lane][index] = 2'b00;
        sent_character[lane][index] = '0;
        for (int slot = 0; slot < 2; slot++) begin
          plan_class[lane][index][slot] = CLASS_NONE;
          sent_class[lane][index][slot] = CLASS_NONE;
        end
      end
    end

    for (int offset = 0; offset < 3; offset++)
      plan_slot(1, CORE_RELEASE_CYCLE + offset, 0, data_character(16'($urandom), 1'($urandom)), CLASS_DATA);

    cycle = TRAFFIC_CYCLE;
    plan_slot(0, cycle, 0, data_character(16'($urandom), 1'b0), CLASS_DATA);
    cycle++;
    plan_slot(0, cycle, 0, data_character(16'($urandom), 1'b1), CLASS_DATA);
    plan_slot(0, cycle, 1, data_character(16'($urandom), 1'($urandom)), CLASS_DATA);
    cycle++;
    plan_slot(0, cycle, 0, {2'b11, 16'hA5A5}, CLASS_RAW);
    plan_slot(0, cycle, 1, data_character(16'($urandom), 1'($urandom)), CLASS_DATA);
    cycle++;
    plan_slot(0, cycle, 0, control_character(CODE_GAP, 1'($urandom)), CLASS_CONTROL);
    cycle++;
    plan_slot(0, cycle, 0, data_character(16'($urandom), 1'($urandom)), CLASS_DATA);
    plan_slot(0, cycle, 1, data_character(16'($urandom), 1'($urandom)), CLASS_DATA);
    cycle += 2;

    plan_slot(0, cycle, 0, control_character(CODE_SR, 1'($urandom)), CLASS_FRAMED);
    plan_slot(0, cycle, 1, data_character(16'($urandom), 1'($urandom)), CLASS_FRAMED);
    data_left = 98;
    while (data_left > 0) begin
      cycle++;
      for (int slot = 0; slot < 2; slot++) begin
        plan_slot(0, cycle, slot, data_character(16'($urandom), 1'($urandom)), CLASS_FRAMED);
        data_left--;
      end
    end
    cycle++;
    plan_slot(0, cycle, 0, control_character(CODE_GAP, 1'($urandom)), CLASS_FRAMED);
  endtask

  // Generate clocks
  initial begin
    fork
      forever begin
        #(CORE_PERIOD - CORE_HIGH) clk_core = 1'b1;
        #(CORE_HIGH) clk_core = 1'b0;
      end
      begin
        #(SIDEBAND_START) clk_sb = 1'b1;
        forever begin
          #(SIDEBAND_PERIOD / 2.0) clk_sb = 1'b0;
          #(SIDEBAND_PERIOD / 2.0) clk_sb = 1'b1;
        end
      end
    join_none
  end

  // Check one lane's transmit port
  task automatic check_lane(int lane, int cycle);
    logic [1:0] expected_valid;
    logic [17:0] expected;
    logic [17:0] actual;
    bit same;
    int source;
    int kind;
    string port;
    port = $sformatf("tx_lane%0d", lane);

    source = cycle - LATENCY;
    expected_valid = (source >= 0) ? sent_valid[lane][source] : 2'b00;
    if ($isunknown(tx_valid[lane])) begin
      report_fault(1'b1, {port, "_valid"}, "core", cycle, $sformatf("unknown (%b)", tx_valid[lane]));
      return;
    end
    if (tx_valid[lane] !== expected_valid) begin
      report_fault(1'b0, {port, "_valid"}, "core", cycle,
                   $sformatf("%b, expected %b", tx_valid[lane], expected_valid));
      return;
    end

    for (int slot = 0; slot < 2; slot++) begin
      actual = tx_data[lane][18 * slot +: 18];
      if (!expected_valid[slot]) begin
        if (actual !== 18'h0)
          report_fault($isunknown(actual), {port, "_data"}, "core", cycle,
                       $sformatf("empty slot %0d holds %h, not zero", slot, actual));
        continue;
      end

      characters_out++;
      if ($isunknown(actual)) begin
        report_fault(1'b1, {port, "_data"}, "core", cycle, $sformatf("slot %0d valid but unknown (%h)", slot, actual));
        continue;
      end

      expected = sent_character[lane][source][slot];
      kind = sent_class[lane][source][slot];
      same = meaning(actual) === meaning(expected);
      case (kind)
        CLASS_DATA, CLASS_CONTROL: begin
          if (!same)
            report_fault(1'b0, {port, "_data"}, "core", cycle,
                         $sformatf("slot %0d sent %h for the unframed character %h", slot, actual, expected));
        end
        CLASS_RAW: begin
          if (actual !== expected)
            report_fault(1'b0, {port, "_data"}, "core", cycle,
                         $sformatf("slot %0d sent %h for the code violation %h", slot, actual, expected));
        end
        // Count framed characters left as received. Their bodies rest on the
        // decoder's verdict for a random codeword, so only unknown bits fail.
        default: begin
          framed_out++;
          framed_as_received += int'(same);
        end
      endcase
    end
  endtask

`ifndef NETLIST
  // Watch the splice queues, whose window read is indexed by pop plus 0 to 3
  wire [2:0] queue_pop [LANES];

  assign queue_pop[0] = dut.u_lane0.u_splice_queue.pop;
  assign queue_pop[1] = dut.u_lane1.u_splice_queue.pop;
  assign queue_pop[2] = dut.u_lane2.u_splice_queue.pop;
  assign queue_pop[3] = dut.u_lane3.u_splice_queue.pop;
  assign queue_pop[4] = dut.u_lane4.u_splice_queue.pop;
  assign queue_pop[5] = dut.u_lane5.u_splice_queue.pop;
  assign queue_pop[6] = dut.u_lane6.u_splice_queue.pop;
  assign queue_pop[7] = dut.u_lane7.u_splice_queue.pop;

  // Watch the partition ports inside the top as well
  wire [47:0] lane_dec [LANES];
  wire [45:0] lane_spl [LANES];
  wire [9:0] lane_status [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_partition_ports
    assign lane_dec[lane] = dut.dec_lane[lane];
    assign lane_spl[lane] = dut.spl_lane[lane];
    assign lane_status[lane] = {dut.sts_code_violation[lane], dut.sts_framing_error[lane], dut.sts_cw_corrected[lane],
                                dut.sts_cw_uncorr[lane], dut.sts_cw_late[lane], dut.sts_decision_stale[lane],
                                dut.sts_decision_missing[lane]};
  end

  // Check the control ports of one partition, and its data where valid
  task automatic check_partition(int lane, int cycle);
    string name;
    name = $sformatf("u_lane%0d.", lane);
    if ($isunknown({lane_dec[lane][47:38], lane_dec[lane][5:0]}))
      report_fault(1'b1, {name, "dec_valid/kind/tag/bad"}, "core", cycle, $sformatf("unknown (%h)", lane_dec[lane]));
    for (int slot = 0; slot < 2; slot++) begin
      if (lane_dec[lane][slot] === 1'b1 && $isunknown(lane_dec[lane][6 + 16 * slot +: 16]))
        report_fault(1'b1, {name, "dec_data"}, "core", cycle, $sformatf("slot %0d valid but unknown", slot));
      if (lane_spl[lane][slot] === 1'b1 && $isunknown(lane_spl[lane][14 + 16 * slot +: 16]))
        report_fault(1'b1, {name, "spl_data"}, "core", cycle, $sformatf("slot %0d valid but unknown", slot));
    end
    if ($isunknown(lane_spl[lane][13:0]))
      report_fault(1'b1, {name, "spl_valid/tag/mask"}, "core", cycle, $sformatf("unknown (%h)", lane_spl[lane][13:0]));
    if ($isunknown(lane_status[lane]))
      report_fault(1'b1, {name, "sts_*"}, "core", cycle, $sformatf("unknown (%b)", lane_status[lane]));
  endtask

  // Check the partition ports and the splice queues inside the top
  task automatic check_inside(int cycle);
    for (int lane = 0; lane < LANES; lane++)
      check_partition(lane, cycle);

    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(queue_pop[lane]) || queue_pop[lane] > 3'(MAX_POP))
        report_fault($isunknown(queue_pop[lane]), $sformatf("lane %0d splice queue pop", lane), "core", cycle,
                     $sformatf("%b, so the window read passes entry 7", queue_pop[lane]));
      else if (int'(queue_pop[lane]) > largest_pop)
        largest_pop = int'(queue_pop[lane]);
    end
  endtask
`else
  // Leave the inside unwatched, since a netlist keeps none of these names
  task automatic check_inside(int cycle);
  endtask
`endif

  // Check every core-side port at the falling edge
  task automatic check_core(int cycle);
    for (int lane = 0; lane < LANES; lane++)
      check_lane(lane, cycle);
    if ($isunknown(scan_out))
      report_fault(1'b1, "scan_out", "core", cycle, $sformatf("unknown (%b) with scan_en low", scan_out));

    check_inside(cycle);
  endtask

  // Drive the lanes for one cycle and keep what is taken
  task automatic apply_lanes(int cycle);
    bit taken;
    taken = rst_core_n && cycle >= CORE_RELEASE_CYCLE + 2;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_valid[lane] = plan_valid[lane][cycle];
      rx_data[lane] = plan_character[lane][cycle];
      if (taken) begin
        sent_valid[lane][cycle] = plan_valid[lane][cycle];
        sent_character[lane][cycle] = plan_character[lane][cycle];
        for (int slot = 0; slot < 2; slot++) begin
          sent_class[lane][cycle][slot] = plan_class[lane][cycle][slot];
          characters_in += int'(plan_valid[lane][cycle][slot]);
        end
      end
    end
  endtask

  // Run the core side
  initial begin
    unknown_count = 0;
    rule_count = 0;
    shown = 0;
    characters_in = 0;
    characters_out = 0;
    framed_out = 0;
    framed_as_received = 0;
    largest_pop = -1;
    core_low_edges = 0;
    palette_value = {4'($urandom), 32'($urandom)};
    build_plan();
    started = 1'b1;

    // Assert both resets with an edge before the first clock edge, so that the synchronizers clear at once
    #(RESET_ASSERT_TIME);
    rst_core_n = 1'b0;
    rst_sb_n = 1'b0;
    $display("%0.3f ns: rst_core_n and rst_sb_n asserted, every register unknown", $realtime);

    @(posedge clk_core);
    core_cycle = 0;
    while (core_cycle < RUN_CYCLES) begin
      @(negedge clk_core);

      // Start checking once the reset has been low at two falling edges
      core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
      if (!core_checking && core_low_edges >= 2) begin
        core_checking = 1'b1;
        core_check_start = core_cycle;
        $display("core cycle %0d: core reset seen at two falling edges, core ports checked from here", core_cycle);
      end
      if (core_checking)
        check_core(core_cycle);

      // Release the core reset
      if (core_cycle == CORE_RELEASE_CYCLE) begin
        rst_core_n = 1'b1;
        $display("core cycle %0d: rst_core_n released, the core runs from the rising edge of cycle %0d",
                 core_cycle, core_cycle + 2);
      end
      apply_lanes(core_cycle);
      if (core_cycle == TRAFFIC_CYCLE)
        $display("core cycle %0d: lane 0 starts its characters", core_cycle);
      if (core_cycle > 0 && core_cycle % PROGRESS_EVERY == 0)
        $display("core cycle %0d: %0d characters in, %0d out, %0d unknown port samples, %0d rule faults",
                 core_cycle, characters_in, characters_out, unknown_count, rule_count);

      @(posedge clk_core);
      core_cycle++;
    end
    @(negedge clk_core);
    core_done = 1'b1;
  end

  // Take one word from sb_out
  task automatic receive_word(int edge_index);
    logic [3:0] kind;
    logic [63:0] expected;
    kind = sb_out_data[63:60];
    if (sb_out_first !== 1'b1)
      report_fault(1'b0, "sb_out_first", "sideband", edge_index,
                   $sformatf("low on the single-word packet %h", sb_out_data));

    if (restart_expected) begin
      if (kind != TYPE_RESTART) begin
        report_fault(1'b0, "sb_out_data", "sideband", edge_index,
                     $sformatf("first word after a reset is %h, not RESTART", sb_out_data));
        return;
      end
      if (sb_out_data[59:35] !== RESTART_PLACES)
        report_fault(1'b0, "sb_out_data", "sideband", edge_index,
                     $sformatf("RESTART %h reports places %h, expected %h", sb_out_data, sb_out_data[59:35], RESTART_PLACES));
      restart_expected = 1'b0;
      restart_count++;
      restart_edge = edge_index;
      ready_check_due = 1'b1;
      $display("sideband cycle %0d: RESTART taken, places %0d %0d %0d %0d %0d", edge_index,
               sb_out_data[59:55], sb_out_data[54:50], sb_out_data[49:45], sb_out_data[44:40], sb_out_data[39:35]);

      // Queue the configuration words for this restart
      if (restart_count == 1) begin
        send_queue.push_back({1'b1, TYPE_CONFIG_WRITE, ADDRESS_LINK_CTRL, 12'h0, 36'h5});
        send_queue.push_back({1'b1, TYPE_CONFIG_WRITE, ADDRESS_PALETTE, 12'h0, palette_value});
        send_queue.push_back({1'b1, TYPE_CONFIG_READ, ADDRESS_PALETTE, 48'h0});
        send_queue.push_back({1'b1, TYPE_CONFIG_READ, ADDRESS_LINK_CTRL, 48'h0});
        send_queue.push_back({1'b1, TYPE_CONFIG_READ, ADDRESS_UNMAPPED, 48'h0});
        $display("sideband cycle %0d: five configuration words queued, PALETTE_3 of zone-2 written with %h",
                 edge_index, palette_value);
      end else begin
        send_queue.push_back({1'b1, TYPE_CONFIG_READ, ADDRESS_PALETTE, 48'h0});
      end
      return;
    end

    case (kind)
      TYPE_CREDIT: credit_count++;
      TYPE_READ_DATA: begin
        if (read_expected.size() == 0) begin
          report_fault(1'b0, "sb_out_data", "sideband", edge_index, $sformatf("READ_DATA %h not asked for", sb_out_data));
        end else begin
          expected = read_expected.pop_front();
          read_count++;
          if (sb_out_data !== expected)
            report_fault(1'b0, "sb_out_data", "sideband", edge_index,
                         $sformatf("READ_DATA %h, expected %h", sb_out_data, expected));
        end
      end
      default: report_fault(1'b0, "sb_out_data", "sideband", edge_index, $sformatf("unexpected word %h", sb_out_data));
    endcase
  endtask

  // Run the processor side of the sideband at each falling edge of clk_sb
  initial begin
    bit resets_low;
    bit resets_low_before;
    int release_edge;
    logic [64:0] word;
    sideband_low_edges = 0;
    restart_expected = 1'b1;
    restart_count = 0;
    restart_edge = 0;
    credit_count = 0;
    read_count = 0;
    ready_check_due = 1'b0;
    offer_taken = 1'b0;
    resets_low_before = 1'b0;
    release_edge = -1;
    wait (started);

    sideband_edge = 0;
    while (!core_done) begin
      @(negedge clk_sb);
      sideband_edge++;

      // Start checking once a reset has been low at two falling edges
      resets_low = !rst_core_n || !rst_sb_n;
      sideband_low_edges = resets_low ? sideband_low_edges + 1 : 0;
      if (!sideband_checking && sideband_low_edges >= 2) begin
        sideband_checking = 1'b1;
        sideband_check_start = sideband_edge;
        $display("sideband cycle %0d: resets seen at two falling edges, sideband ports checked from here", sideband_edge);
      end
      if (resets_low_before && !resets_low)
        release_edge = sideband_edge;
      resets_low_before = resets_low;

      if (sideband_checking) begin
        if ($isunknown(sb_in_ready))
          report_fault(1'b1, "sb_in_ready", "sideband", sideband_edge, $sformatf("unknown (%b)", sb_in_ready));
        if ($isunknown(sb_out_valid))
          report_fault(1'b1, "sb_out_valid", "sideband", sideband_edge, $sformatf("unknown (%b)", sb_out_valid));
        if ($isunknown(sb_out_first))
          report_fault(1'b1, "sb_out_first", "sideband", sideband_edge, $sformatf("unknown (%b)", sb_out_first));
        if (sb_out_valid === 1'b1 && $isunknown(sb_out_data))
          report_fault(1'b1, "sb_out_data", "sideband", sideband_edge, $sformatf("valid but unknown (%h)", sb_out_data));
        if (sideband_low_edges >= 2 && sb_in_ready === 1'b1)
          report_fault(1'b0, "sb_in_ready", "sideband", sideband_edge, "high while a reset is asserted");
        if (sideband_low_edges >= 2 && sb_out_valid === 1'b1)
          report_fault(1'b0, "sb_out_valid", "sideband", sideband_edge, "high while a reset is asserted");
      end

      // Expect the RESTART within a few cycles of the release
      if (restart_expected && !resets_low && sideband_edge == release_edge + RESTART_WAIT_EDGES)
        report_fault(1'b0, "sb_out_valid", "sideband", sideband_edge, "no RESTART after the resets were released");

      // Expect ready in the cycle after the RESTART is taken
      if (ready_check_due && sideband_edge == restart_edge + 1) begin
        ready_check_due = 1'b0;
        if (sb_in_ready !== 1'b1)
          report_fault(1'b0, "sb_in_ready", "sideband", sideband_edge, "not high in the cycle after the RESTART was taken");
      end

      // Offer the next word, from the first cycle in which ready is high
      if (offer_taken) begin
        sb_in_valid = 1'b0;
        offer_taken = 1'b0;
      end
      if (!resets_low && !restart_expected && !sb_in_valid && send_queue.size() > 0) begin
        word = send_queue[0];
        sb_in_valid = 1'b1;
        sb_in_first = word[64];
        sb_in_data = word[63:0];
      end

      // Book the transfers of the next rising edge
      if (!resets_low && sb_in_valid && sb_in_ready === 1'b1) begin
        word = send_queue.pop_front();
        offer_taken = 1'b1;
        if (word[63:60] == TYPE_CONFIG_READ)
          read_expected.push_back({TYPE_READ_DATA, word[59:48], 12'h0,
                                   word[59:48] == ADDRESS_PALETTE ? palette_value :
                                   word[59:48] == ADDRESS_LINK_CTRL ? 36'h5 : 36'h0});
      end
      if (!resets_low && sb_out_valid === 1'b1 && sb_out_ready)
        receive_word(sideband_edge);

      // Release the first reset, then reset the sideband alone in mid-run
      if (sideband_edge == SIDEBAND_RELEASE_EDGE) begin
        rst_sb_n = 1'b1;
        $display("sideband cycle %0d: rst_sb_n released", sideband_edge);
      end
      if (sideband_edge == SIDEBAND_RESET_EDGE) begin
        rst_sb_n = 1'b0;
        $display("sideband cycle %0d: rst_sb_n asserted alone, the lanes keep running", sideband_edge);
      end
      if (sideband_edge == SIDEBAND_RESET_EDGE + SIDEBAND_RESET_EDGES) begin
        rst_sb_n = 1'b1;
        $display("sideband cycle %0d: rst_sb_n released", sideband_edge);
      end
      if (!rst_core_n || !rst_sb_n) begin
        restart_expected = 1'b1;
        sb_in_valid = 1'b0;
        offer_taken = 1'b0;
        ready_check_due = 1'b0;
      end
    end

    finish_run();
  end

  // Print the verdict
  task automatic finish_run();
    bit passed;
    if (restart_count != 2)
      report_fault(1'b0, "sb_out_data", "sideband", sideband_edge, $sformatf("%0d RESTART words, expected 2", restart_count));
    if (send_queue.size() != 0)
      report_fault(1'b0, "sb_in_ready", "sideband", sideband_edge, $sformatf("%0d words never taken", send_queue.size()));
    if (read_expected.size() != 0)
      report_fault(1'b0, "sb_out_data", "sideband", sideband_edge, $sformatf("%0d READ_DATA words missing", read_expected.size()));
    if (characters_out != characters_in)
      report_fault(1'b0, "tx_laneN_valid", "core", RUN_CYCLES, $sformatf("%0d characters out, %0d in", characters_out, characters_in));

    $display("core ports checked from core cycle %0d, sideband ports from sideband cycle %0d",
             core_check_start, sideband_check_start);
    $display("lane 0: %0d of %0d framed characters left as received", framed_as_received, framed_out);
    if (largest_pop >= 0)
      $display("splice queues: pop at most %0d, so the window read stays within entries 0 to 7", largest_pop);
    else
      $display("splice queues and partition ports: not watched in a netlist");
    passed = unknown_count == 0 && rule_count == 0;
    $display("FOUR-STATE %s: %0d core and %0d sideband cycles, %0d unknown port samples, %0d rule faults, %0d of %0d characters out, %0d RESTART, %0d READ_DATA, %0d CREDIT",
             passed ? "PASS" : "FAIL", RUN_CYCLES, sideband_edge, unknown_count, rule_count, characters_out, characters_in,
             restart_count, read_count, credit_count);
    $finish;
  endtask

endmodule
