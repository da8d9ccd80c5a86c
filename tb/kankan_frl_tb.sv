// Kankan-FRL top testbench
`timescale 1ns / 1ps

module kankan_frl_tb;

  localparam int LANES = 8;
  localparam int LINKS = 2;
  localparam int QUEUES = 5;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_SIDEBAND_WORDS = 16384;
  localparam int LATENCY_BOUND = 230;
  localparam int IN_FLIGHT = 1024;
  localparam int CODEWORD_CHARACTERS = 99;
  localparam int PROGRESS_EVERY = 2000;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int RESET_SYNC_CYCLES = 2;
  localparam realtime SIDEBAND_PERIOD = 2.5;
  localparam realtime SIDEBAND_START = 0.7;

  // Classes of expected sb_out words
  localparam int CLASS_END = 0;
  localparam int CLASS_COPY = 1;
  localparam int CLASS_READ = 3;
  localparam int CLASS_FRAME = 4;
  localparam int CLASS_COPY_OPTIONAL = 6;
  localparam int CLASS_READ_LOST = 8;

  // Sideband packet types
  localparam logic [3:0] TYPE_CONFIG_WRITE = 4'd1;
  localparam logic [3:0] TYPE_CONFIG_READ = 4'd2;
  localparam logic [3:0] TYPE_REPLACE = 4'd3;
  localparam logic [3:0] TYPE_OSD = 4'd4;
  localparam logic [3:0] TYPE_RESTART = 4'd8;
  localparam logic [3:0] TYPE_CREDIT = 4'd9;
  localparam logic [3:0] TYPE_READ_DATA = 4'd10;
  localparam logic [3:0] TYPE_COPY = 4'd11;
  localparam logic [3:0] TYPE_FRAME = 4'd12;

  // Clocks, resets and ports
  logic clk_core = 1'b0;
  logic clk_sb = 1'b0;
  logic rst_core_n;
  logic rst_sb_n;

  logic [LANES-1:0][1:0] rx_valid = '0;
  logic [LANES-1:0][35:0] rx_data = '0;
  wire [LANES-1:0][1:0] tx_valid;
  wire [LANES-1:0][35:0] tx_data;

  logic sb_in_valid = 1'b0;
  wire sb_in_ready;
  logic sb_in_first = 1'b0;
  logic [63:0] sb_in_data = '0;
  wire sb_out_valid;
  logic sb_out_ready = 1'b0;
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

  // Test files
  logic [319:0] rx_memory [MAX_CYCLES];
  logic [319:0] tx_memory [MAX_CYCLES];
  logic [7:0] control_memory [MAX_CYCLES];
  logic [99:0] sideband_in_memory [MAX_SIDEBAND_WORDS];
  logic [71:0] sideband_out_memory [MAX_SIDEBAND_WORDS];

  string test_name;
  string case_names [$];
  int case_index;
  int align_cycles;
  int core_edge;
  realtime deadline;
  int run_worst_latency;
  int run_best_latency;
  bit run_failed;
  realtime core_period;
  realtime core_high;
  int run_cycles;
  int cycle;
  int show_limit;
  bit loaded = 1'b0;
  bit finished = 1'b0;
  bit failed = 1'b0;

  // Core side state
  int first_compare_cycle;
  int tx_mismatches;
  int tx_low_errors;
  int latency_errors;
  bit core_reset_before;
  int cycles_since_release;
  bit first_awaited [LANES];
  bit first_watched [LANES];
  int first_in_cycle [LANES];
  int reference_latency [LANES];
  int first_pending;

  int in_flight_cycle [LANES][IN_FLIGHT];
  int in_flight_head [LANES];
  int in_flight_tail [LANES];
  int characters_in [LANES];
  int characters_out [LANES];
  int latency_low [LANES];
  int latency_high [LANES];
  int first_out_cycle [LANES];
  int last_out_cycle [LANES];
  int total_in;
  int total_out;

  // Sideband input state
  int sideband_in_count;
  int sideband_next;
  int sideband_sent;
  int word_queue [MAX_SIDEBAND_WORDS];
  int word_header [MAX_SIDEBAND_WORDS];
  int credits [QUEUES];
  bit offer_taken;
  bit first_offer;
  bit restart_received;
  int first_offers;
  bit restart_pending;
  bit restart_after_core;
  bit reset_event;
  int sideband_errors;
  realtime reset_changed_at;

  // Expected sb_out streams
  logic [64:0] copy_words [LINKS][$];
  int copy_start [LINKS][$];
  int copy_length [LINKS][$];
  int copy_next [LINKS];
  logic [64:0] optional_words [LINKS][$];
  int optional_start [LINKS][$];
  int optional_length [LINKS][$];
  bit optional_missing [LINKS][$];
  int optional_next [LINKS];
  logic [71:0] read_expected [$];
  int read_threshold [$];
  int read_next;
  logic [64:0] frame_expected [LINKS][$];
  int frame_next [LINKS];

  int lost_link [$];
  int lost_threshold [$];
  logic [47:0] lost_value [$];

  int copy_link;
  int copy_remaining;
  int copy_word_index;
  bit copy_is_optional;
  int copy_packet_end;
  int sideband_received;
  int restarts;
  int credit_words;

  function automatic int queue_size(int queue);
    if (queue == 1 || queue == 2) return 16;
    return 8;
  endfunction

  function automatic string queue_name(int queue);
    case (queue)
      0: return "config";
      1: return "replacement main";
      2: return "replacement zone-2";
      3: return "OSD main";
      default: return "OSD zone-2";
    endcase
  endfunction

  task automatic report_error(string text);
    failed = 1'b1;
    $display("ERROR: %s", text);
  endtask

  // Generate clocks
  initial begin
    core_period = 0.943;
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    fork
      forever begin
        #(core_period - core_high) clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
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

  // Load test files
  task automatic load_files();
    string folder;
    folder = {"tests/cases/", test_name, "/"};

    for (int index = 0; index < MAX_CYCLES; index++) begin
      control_memory[index] = '0;
      rx_memory[index] = '0;
      tx_memory[index] = '0;
    end
    for (int index = 0; index < MAX_SIDEBAND_WORDS; index++) begin
      sideband_in_memory[index] = '1;
      sideband_out_memory[index] = '0;
    end

    $readmemh({folder, "ctl.hex"}, control_memory);
    $readmemh({folder, "rx.hex"}, rx_memory);
    $readmemh({folder, "tx.hex"}, tx_memory);
    $readmemh({folder, "sbin.hex"}, sideband_in_memory);
    $readmemh({folder, "sbout.hex"}, sideband_out_memory);

    run_cycles = 0;
    while (run_cycles < MAX_CYCLES && control_memory[run_cycles][7] === 1'b1)
      run_cycles++;

    sideband_in_count = 0;
    while (sideband_in_count < MAX_SIDEBAND_WORDS && sideband_in_memory[sideband_in_count][99:68] !== 32'hFFFF_FFFF)
      sideband_in_count++;
  endtask

  // Sort sb_in words by queue
  task automatic sort_sideband_in();
    int header;
    int queue;
    int remaining;
    logic [3:0] kind;
    logic [63:0] data;
    header = -1;
    queue = -1;
    remaining = 0;
    for (int index = 0; index < sideband_in_count; index++) begin
      data = sideband_in_memory[index][63:0];
      kind = data[63:60];
      if (sideband_in_memory[index][64]) begin
        header = index;
        remaining = 0;
        case (kind)
          TYPE_CONFIG_WRITE, TYPE_CONFIG_READ: queue = 0;
          TYPE_REPLACE: begin
            queue = 1 + int'(data[59]);
            remaining = int'(data[42:39]);
          end
          TYPE_OSD: begin
            queue = 3 + int'(data[59]);
            remaining = int'(data[28:26]);
          end
          default: queue = -1;
        endcase
        word_queue[index] = queue;
        word_header[index] = index;
      end else if (remaining > 0) begin
        remaining--;
        word_queue[index] = queue;
        word_header[index] = header;
      end else begin
        word_queue[index] = -1;
        word_header[index] = index;
      end
    end
  endtask

  // Split expected sb_out streams
  task automatic sort_sideband_out();
    int kind;
    int link;
    int last;
    int optional_seen [LINKS];
    logic [64:0] word;
    optional_seen[0] = 0;
    optional_seen[1] = 0;
    for (int index = 0; index < MAX_SIDEBAND_WORDS; index++) begin
      kind = int'(sideband_out_memory[index][71:68]);
      word = sideband_out_memory[index][64:0];
      if (kind == CLASS_END) break;
      case (kind)
        CLASS_COPY, CLASS_COPY + 1: begin
          link = kind - CLASS_COPY;
          if (word[64]) begin
            copy_start[link].push_back(copy_words[link].size());
            copy_length[link].push_back(0);
          end
          last = copy_length[link].size() - 1;
          if (last < 0)
            report_error($sformatf("sbout.hex line %0d: COPY payload before its header", index));
          else
            copy_length[link][last] = copy_length[link][last] + 1;
          copy_words[link].push_back(word);
        end
        CLASS_COPY_OPTIONAL, CLASS_COPY_OPTIONAL + 1: begin
          link = kind - CLASS_COPY_OPTIONAL;
          if (word[64]) begin
            optional_start[link].push_back(optional_words[link].size());
            optional_length[link].push_back(0);
            optional_missing[link].push_back(1'b0);
            optional_seen[link]++;
          end
          last = optional_length[link].size() - 1;
          if (last < 0)
            report_error($sformatf("sbout.hex line %0d: COPY payload before its header", index));
          else
            optional_length[link][last] = optional_length[link][last] + 1;
          optional_words[link].push_back(word);
        end
        CLASS_READ: begin
          read_expected.push_back(sideband_out_memory[index]);
          read_threshold.push_back(0);
        end
        CLASS_READ_LOST, CLASS_READ_LOST + 1: begin
          link = kind - CLASS_READ_LOST;
          read_expected.push_back(sideband_out_memory[index]);
          read_threshold.push_back(optional_seen[link]);
        end
        CLASS_FRAME, CLASS_FRAME + 1: begin
          link = kind - CLASS_FRAME;
          frame_expected[link].push_back(word);
        end
        default: report_error($sformatf("sbout.hex line %0d: unknown class %0d", index, kind));
      endcase
    end
  endtask

  // Compare the lanes
  task automatic check_transmit(int now);
    logic [319:0] expected;
    logic [319:0] actual;
    logic [39:0] expected_lane;
    logic [39:0] actual_lane;
    expected = tx_memory[now];

    // Take the model's value for a slot whose data the specification leaves free
    // Bits 38 and 39 of a lane's expected word mark slots 0 and 1, and only the
    // valid bits are compared there.
    for (int lane = 0; lane < LANES; lane++) begin
      actual[40 * lane +: 40] = {expected[40 * lane + 38 +: 2], tx_valid[lane], tx_data[lane]};
      if (expected[40 * lane + 38])
        actual[40 * lane +: 18] = expected[40 * lane +: 18];
      if (expected[40 * lane + 39])
        actual[40 * lane + 18 +: 18] = expected[40 * lane + 18 +: 18];
    end

    if (now >= first_compare_cycle && actual !== expected) begin
      for (int lane = 0; lane < LANES; lane++) begin
        expected_lane = expected[40 * lane +: 40];
        actual_lane = actual[40 * lane +: 40];
        if (actual_lane !== expected_lane) begin
          tx_mismatches++;
          if (tx_mismatches <= show_limit)
            $display("ERROR: cycle %0d lane %0d tx: expected valid %b data %h, got valid %b data %h",
                     now, lane, expected_lane[37:36], expected_lane[35:0], actual_lane[37:36], actual_lane[35:0]);
        end
      end
      failed = 1'b1;
    end

    if (now >= first_compare_cycle && !core_reset_before) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_valid[lane] !== 2'b00) begin
          tx_low_errors++;
          if (tx_low_errors <= show_limit)
            report_error($sformatf("cycle %0d lane %0d: tx valid %b during core reset", now, lane, tx_valid[lane]));
          failed = 1'b1;
        end
      end
    end
  endtask

  // Match characters out with characters in
  task automatic measure_latency(int now);
    int count;
    int latency;
    if (now < first_compare_cycle)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      count = 0;
      if (tx_valid[lane] === 2'b01)
        count = 1;
      else if (tx_valid[lane] === 2'b11)
        count = 2;
      for (int slot = 0; slot < count; slot++) begin
        if (in_flight_head[lane] == in_flight_tail[lane]) begin
          latency_errors++;
          if (latency_errors <= show_limit)
            report_error($sformatf("cycle %0d lane %0d: character out with none in since reset", now, lane));
          failed = 1'b1;
        end else begin
          latency = now - in_flight_cycle[lane][in_flight_head[lane] % IN_FLIGHT];
          in_flight_head[lane]++;

          // Check the first character taken after a core reset
          if (first_watched[lane]) begin
            first_watched[lane] = 1'b0;
            first_pending--;
            if (latency != reference_latency[lane])
              report_error($sformatf("cycle %0d lane %0d: first character out after the core reset comes %0d cycles after rx cycle %0d, the first taken, instead of %0d",
                                     now, lane, latency, first_in_cycle[lane], reference_latency[lane]));
            else if (first_pending == 0)
              $display("cycle %0d: first characters after the core reset left %0d cycles after cycle %0d",
                       now, latency, first_in_cycle[lane]);
          end
          if (latency < latency_low[lane])
            latency_low[lane] = latency;
          if (latency > latency_high[lane])
            latency_high[lane] = latency;
        end
        if (characters_out[lane] == 0)
          first_out_cycle[lane] = now;
        last_out_cycle[lane] = now;
        characters_out[lane]++;
        total_out++;
      end
    end
  endtask

  // Drive one line of stimulus
  task automatic apply_line(int now);
    logic [7:0] control;
    logic [39:0] lane_word;
    int dropped_lanes;
    control = control_memory[now];

    if (now == 0 || control[0] !== rst_core_n)
      $display("cycle %0d: core reset %s", now, control[0] ? "released" : "asserted");
    if (now == 0 || control[1] !== rst_sb_n)
      $display("cycle %0d: sideband reset %s", now, control[1] ? "released" : "asserted");
    if (control[0] !== rst_core_n || control[1] !== rst_sb_n)
      reset_changed_at = $realtime;
    rst_core_n = control[0];
    rst_sb_n = control[1];

    for (int lane = 0; lane < LANES; lane++) begin
      lane_word = rx_memory[now][40 * lane +: 40];
      rx_valid[lane] = lane_word[37:36];
      rx_data[lane] = lane_word[35:0];
    end

    // Clear the lanes in reset
    if (!control[0]) begin
      cycles_since_release = 0;
      first_pending = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        in_flight_head[lane] = 0;
        in_flight_tail[lane] = 0;
        characters_in[lane] = 0;
        characters_out[lane] = 0;
        first_awaited[lane] = latency_high[lane] >= 0 && latency_low[lane] == latency_high[lane];
        first_watched[lane] = 1'b0;
        reference_latency[lane] = latency_high[lane];
      end
    end else if (cycles_since_release < RESET_SYNC_CYCLES) begin
      // Skip characters while the reset synchronizer releases the core. The design drops
      // those of the cycle rst_core_n rises and of the next one.
      cycles_since_release++;
      dropped_lanes = 0;
      for (int lane = 0; lane < LANES; lane++)
        dropped_lanes += int'(rx_valid[lane] != 2'b00);
      if (dropped_lanes > 0)
        $display("cycle %0d: characters on %0d lanes dropped by the core reset synchronizer", now, dropped_lanes);
    end else begin

      // Note the first character taken after a core reset, which must keep the latency
      for (int lane = 0; lane < LANES; lane++) begin
        if (first_awaited[lane] && rx_valid[lane] != 2'b00) begin
          first_awaited[lane] = 1'b0;
          first_watched[lane] = 1'b1;
          first_in_cycle[lane] = now;
          first_pending++;
        end
      end

      // Track characters in flight
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (rx_valid[lane][slot]) begin
            if (in_flight_tail[lane] - in_flight_head[lane] >= IN_FLIGHT) begin
              report_error($sformatf("cycle %0d lane %0d: more than %0d characters in flight", now, lane, IN_FLIGHT));
            end else begin
              in_flight_cycle[lane][in_flight_tail[lane] % IN_FLIGHT] = now;
              in_flight_tail[lane]++;
            end
            characters_in[lane]++;
            total_in++;
          end
        end
      end
    end
    core_reset_before = control[0];
  endtask

  // Print progress
  task automatic report_progress(int now);
    $display("cycle %0d: %0d characters in, %0d out, %0d tx mismatches, sideband %0d of %0d words sent, %0d received",
             now, total_in, total_out, tx_mismatches, sideband_sent, sideband_in_count, sideband_received);
  endtask

  // Watch reset events for the sideband side
  always @(negedge rst_core_n or negedge rst_sb_n)
    reset_event = 1'b1;

  // Receive one sb_out word
  task automatic receive_word(logic first, logic [63:0] data);
    logic [3:0] kind;
    int link;
    int field;
    int found;
    logic [64:0] word;
    logic [64:0] expected;
    word = {first, data};
    kind = data[63:60];
    sideband_received++;

    if (copy_remaining > 0) begin
      copy_remaining--;
      if (first)
        report_error($sformatf("sb_out word %0d: first set inside a COPY packet: %h", sideband_received, data));
      if (copy_word_index < 0 || copy_word_index >= copy_packet_end) begin
        report_error($sformatf("sb_out word %0d: COPY payload beyond the expected packet: %h", sideband_received, data));
      end else begin
        expected = copy_is_optional ? optional_words[copy_link][copy_word_index] : copy_words[copy_link][copy_word_index];
        if (word !== expected)
          report_error($sformatf("sb_out word %0d: COPY link %0d payload: expected %h, got %h",
                                 sideband_received, copy_link, expected[63:0], data));
        copy_word_index++;
      end
      return;
    end

    if (!first)
      report_error($sformatf("sb_out word %0d: first low outside a packet: %h", sideband_received, data));

    if (restart_pending && kind != TYPE_RESTART) begin
      report_error($sformatf("sb_out word %0d: first word after a reset is not RESTART: %h", sideband_received, data));
      restart_pending = 1'b0;
    end

    case (kind)
      TYPE_RESTART: begin
        restarts++;
        if (!restart_pending)
          report_error($sformatf("sb_out word %0d: RESTART without a reset", sideband_received));
        for (int queue = 0; queue < QUEUES; queue++) begin
          field = int'(data[59 - 5 * queue -: 5]);
          if (field > queue_size(queue))
            report_error($sformatf("RESTART gives %0d places for the %s queue of %0d", field, queue_name(queue), queue_size(queue)));
          if (restart_after_core && field != queue_size(queue))
            report_error($sformatf("RESTART after a core reset gives %0d places for the empty %s queue of %0d",
                                   field, queue_name(queue), queue_size(queue)));
          credits[queue] = field;
        end
        $display("cycle %0d: RESTART received, credits %0d %0d %0d %0d %0d",
                 cycle, credits[0], credits[1], credits[2], credits[3], credits[4]);
        restart_pending = 1'b0;
        restart_after_core = 1'b0;
        restart_received = 1'b1;
      end

      TYPE_CREDIT: begin
        credit_words++;
        for (int queue = 0; queue < QUEUES; queue++) begin
          credits[queue] += int'(data[59 - 5 * queue -: 5]);
          if (credits[queue] > queue_size(queue))
            report_error($sformatf("sb_out word %0d: CREDIT raises the %s credit to %0d, above the queue size %0d",
                                   sideband_received, queue_name(queue), credits[queue], queue_size(queue)));
        end
      end

      TYPE_READ_DATA: begin
        if (read_next >= read_expected.size()) begin
          report_error($sformatf("sb_out word %0d: unexpected READ_DATA %h", sideband_received, data));
        end else begin
          expected = read_expected[read_next][64:0];
          field = int'(read_expected[read_next][71:68]);
          if (field == CLASS_READ) begin
            if (word !== expected)
              report_error($sformatf("sb_out word %0d: READ_DATA %0d: expected %h, got %h",
                                     sideband_received, read_next, expected[63:0], data));
          end else begin
            if (word[64:48] !== expected[64:48])
              report_error($sformatf("sb_out word %0d: READ_DATA %0d: expected address %h, got %h",
                                     sideband_received, read_next, expected[59:48], data[59:48]));
            lost_link.push_back(field - CLASS_READ_LOST);
            lost_threshold.push_back(read_threshold[read_next]);
            lost_value.push_back(data[47:0]);
          end
          read_next++;
        end
      end

      TYPE_COPY: begin
        link = int'(data[59]);
        copy_link = link;
        copy_remaining = int'(data[38:27]);
        copy_word_index = -1;
        copy_is_optional = 1'b0;
        if (copy_next[link] < copy_start[link].size() && copy_words[link][copy_start[link][copy_next[link]]] === word) begin
          copy_word_index = copy_start[link][copy_next[link]] + 1;
          copy_packet_end = copy_start[link][copy_next[link]] + copy_length[link][copy_next[link]];
          copy_next[link]++;
        end else begin
          found = -1;
          for (int packet = optional_next[link]; packet < optional_start[link].size(); packet++) begin
            if (optional_words[link][optional_start[link][packet]] === word) begin
              found = packet;
              break;
            end
          end
          if (found >= 0) begin
            for (int packet = optional_next[link]; packet < found; packet++)
              optional_missing[link][packet] = 1'b1;
            copy_is_optional = 1'b1;
            copy_word_index = optional_start[link][found] + 1;
            copy_packet_end = optional_start[link][found] + optional_length[link][found];
            optional_next[link] = found + 1;
          end else if (copy_next[link] < copy_start[link].size()) begin
            report_error($sformatf("sb_out word %0d: COPY link %0d header: expected %h, got %h",
                                   sideband_received, link, copy_words[link][copy_start[link][copy_next[link]]][63:0], data));
            copy_word_index = copy_start[link][copy_next[link]] + 1;
            copy_packet_end = copy_start[link][copy_next[link]] + copy_length[link][copy_next[link]];
            copy_next[link]++;
          end else begin
            report_error($sformatf("sb_out word %0d: unexpected COPY link %0d header %h", sideband_received, link, data));
          end
        end
      end

      TYPE_FRAME: begin
        link = int'(data[59]);
        if (frame_next[link] >= frame_expected[link].size())
          report_error($sformatf("sb_out word %0d: unexpected FRAME link %0d: %h", sideband_received, link, data));
        else if (frame_expected[link][frame_next[link]] !== word)
          report_error($sformatf("sb_out word %0d: FRAME link %0d: expected %h, got %h",
                                 sideband_received, link, frame_expected[link][frame_next[link]][63:0], data));
        frame_next[link]++;
      end

      default: report_error($sformatf("sb_out word %0d: unknown type %0d: %h", sideband_received, kind, data));
    endcase
  endtask

  // Name the reset pins that are low
  function automatic string low_resets();
    if (rst_core_n !== 1'b1 && rst_sb_n !== 1'b1)
      return "rst_core_n and rst_sb_n are";
    if (rst_core_n !== 1'b1)
      return "rst_core_n is";
    if (rst_sb_n !== 1'b1)
      return "rst_sb_n is";
    return "";
  endfunction

  // Run the processor side of the sideband, once a clk_sb cycle
  task automatic sideband_step();
    bit resets_low;
    bit resets_settled;
    int queue;
    logic [99:0] entry;

    // Check quiet ports at every edge with a reset pin low
    // A reset pin that changes at the very instant of this edge is checked from the next
    // edge on, because the bench may sample before the design has seen the change.
    resets_low = (rst_core_n !== 1'b1) || (rst_sb_n !== 1'b1);
    resets_settled = reset_changed_at != $realtime;
    if (resets_low && resets_settled && sb_in_ready !== 1'b0) begin
      failed = 1'b1;
      sideband_errors++;
      if (sideband_errors <= show_limit)
        report_error($sformatf("cycle %0d: sb_in_ready %b at a falling clk_sb edge while %s low",
                               cycle, sb_in_ready, low_resets()));
    end
    if (resets_low && resets_settled && sb_out_valid !== 1'b0) begin
      failed = 1'b1;
      sideband_errors++;
      if (sideband_errors <= show_limit)
        report_error($sformatf("cycle %0d: sb_out_valid %b at a falling clk_sb edge while %s low",
                               cycle, sb_out_valid, low_resets()));
    end
    if (!resets_low && !restart_pending && (sb_in_ready === 1'bx || sb_out_valid === 1'bx))
      report_error($sformatf("cycle %0d: unknown sb_in_ready or sb_out_valid", cycle));

    // Drop a word taken at the last edge
    // In a reset that has just asserted, the processor has not seen it yet and offers the
    // next word of the packet, which stays on sb_in through the reset.
    if (offer_taken) begin
      sb_in_valid = 1'b0;
      offer_taken = 1'b0;
      if (resets_low && sideband_next < sideband_in_count && word_header[sideband_next] != sideband_next) begin
        entry = sideband_in_memory[sideband_next];
        sb_in_valid = 1'b1;
        sb_in_first = entry[64];
        sb_in_data = entry[63:0];
      end
    end

    // Restart after a reset
    if (resets_low || reset_event) begin
      reset_event = 1'b0;
      restart_pending = 1'b1;
      if (rst_core_n !== 1'b1)
        restart_after_core = 1'b1;
      for (int index = 0; index < QUEUES; index++)
        credits[index] = 0;
      if (copy_remaining > 0) begin
        report_error($sformatf("cycle %0d: COPY packet cut by a reset", cycle));
        copy_remaining = 0;
      end
    end

    // Withdraw the word held through the reset once both resets are released
    if (restart_pending && !resets_low && sb_in_valid) begin
      $display("cycle %0d: sb_in word %0d, offered through the reset, withdrawn", cycle, sideband_next);
      sb_in_valid = 1'b0;
    end

    // Send a packet cut by the reset again from its header
    // The design drops every partial packet.
    if (restart_pending && !sb_in_valid && sideband_next < sideband_in_count &&
        word_header[sideband_next] != sideband_next) begin
      $display("cycle %0d: sideband packet cut by a reset, sent again from word %0d", cycle, word_header[sideband_next]);
      sideband_next = word_header[sideband_next];
    end

    // Follow the sb_out_ready pattern
    sb_out_ready = cycle < run_cycles ? !control_memory[cycle][2] : 1'b1;

    // Offer the next word
    if (!resets_low && !restart_pending && !sb_in_valid && sideband_next < sideband_in_count) begin
      entry = sideband_in_memory[sideband_next];
      queue = word_queue[sideband_next];
      if (cycle >= int'(entry[99:68]) && (queue < 0 || credits[queue] > 0)) begin
        sb_in_valid = 1'b1;
        sb_in_first = entry[64];
        sb_in_data = entry[63:0];
        if (restart_received) begin
          first_offer = 1'b1;
          first_offers++;
          $display("cycle %0d: sb_in word %0d offered in the first cycle after the RESTART", cycle, sideband_next);
        end
      end
    end
    restart_received = 1'b0;
  endtask

  // Book the transfers of a rising clk_sb edge
  // Valid, ready and the resets are read before the edge updates the design, so a
  // transfer is booked exactly when the port makes it, whatever the reset does.
  task automatic sideband_edge();
    bit in_taken;
    bit out_taken;
    int queue;
    string resets;
    in_taken = sb_in_valid === 1'b1 && sb_in_ready === 1'b1;
    out_taken = sb_out_valid === 1'b1 && sb_out_ready === 1'b1;

    // Check that no transfer meets a reset
    resets = low_resets();
    if (resets != "" && in_taken)
      report_error($sformatf("cycle %0d: sb_in word %0d (%h) taken at a clk_sb edge while %s low",
                             cycle, sideband_next, sb_in_data, resets));
    if (resets != "" && out_taken)
      report_error($sformatf("cycle %0d: sb_out word %h sent at a clk_sb edge while %s low",
                             cycle, sb_out_data, resets));

    // Check the word offered in the first cycle after a RESTART
    if (first_offer && !in_taken)
      report_error($sformatf("cycle %0d: sb_in word %0d offered in the first cycle after the RESTART was not taken, sb_in_ready %b",
                             cycle, sideband_next, sb_in_ready));
    first_offer = 1'b0;

    // Book the transfers
    if (in_taken) begin
      queue = word_queue[sideband_next];
      if (queue >= 0)
        credits[queue]--;
      sideband_next++;
      sideband_sent++;
      offer_taken = 1'b1;
    end
    if (out_taken)
      receive_word(sb_out_first, sb_out_data);
  endtask

  always @(posedge clk_sb) begin
    if (loaded && !finished)
      sideband_edge();
  end

  always @(negedge clk_sb) begin
    if (loaded && !finished)
      sideband_step();
  end

  // Close one case
  task automatic finish_case();
    int worst_latency;
    int best_latency;
    int missing;
    int lane_cycles;
    real codeword_cycles;
    real worst_codeword_cycles;
    loaded = 1'b0;
    $display("cycle %0d: run ends", run_cycles);
    report_progress(run_cycles);

    // Check the lanes
    if (tx_mismatches > 0)
      report_error($sformatf("%0d tx mismatches", tx_mismatches));
    worst_latency = -1;
    best_latency = 1 << 30;
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_flight_head[lane] != in_flight_tail[lane] &&
          in_flight_cycle[lane][in_flight_head[lane] % IN_FLIGHT] < run_cycles - LATENCY_BOUND - 1)
        report_error($sformatf("lane %0d: character in at cycle %0d never came out", lane,
                               in_flight_cycle[lane][in_flight_head[lane] % IN_FLIGHT]));
      if (latency_high[lane] >= 0) begin
        $display("lane %0d: latency %0d to %0d cycles", lane, latency_low[lane], latency_high[lane]);
        if (latency_high[lane] > worst_latency)
          worst_latency = latency_high[lane];
        if (latency_low[lane] < best_latency)
          best_latency = latency_low[lane];
      end
    end
    if (worst_latency >= 0) begin
      if (worst_latency > run_worst_latency)
        run_worst_latency = worst_latency;
      if (best_latency < run_best_latency)
        run_best_latency = best_latency;
      if (worst_latency != best_latency)
        report_error($sformatf("latency varies from %0d to %0d cycles", best_latency, worst_latency));
      if (worst_latency > LATENCY_BOUND)
        report_error($sformatf("latency %0d cycles exceeds %0d", worst_latency, LATENCY_BOUND));
    end else if (total_in > 0) begin
      report_error("characters went in and none came out");
    end else begin
      $display("no lane characters in this run, latency not measured");
    end

    // Measure codeword time at the east pins
    if (test_name == "workload") begin
      worst_codeword_cycles = 0.0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (characters_out[lane] == 0) begin
          report_error($sformatf("lane %0d: no characters out in the workload", lane));
        end else begin
          lane_cycles = last_out_cycle[lane] - first_out_cycle[lane] + 1;
          codeword_cycles = real'(lane_cycles) * CODEWORD_CHARACTERS / real'(characters_out[lane]);
          $display("lane %0d: %0d characters out in %0d cycles, %0.2f cycles a codeword",
                   lane, characters_out[lane], lane_cycles, codeword_cycles);
          if (codeword_cycles > worst_codeword_cycles)
            worst_codeword_cycles = codeword_cycles;
        end
      end
      $display("FIGURE codeword_cycles %0.2f", worst_codeword_cycles);
    end

    // Check the sideband
    if (sideband_errors > 0)
      report_error($sformatf("%0d samples of sb_in_ready or sb_out_valid not low during a reset", sideband_errors));
    if (sideband_next < sideband_in_count)
      report_error($sformatf("%0d of %0d sb_in words never sent", sideband_in_count - sideband_next, sideband_in_count));
    if (restart_pending)
      report_error("no RESTART after the last reset");
    if (copy_remaining > 0)
      report_error($sformatf("COPY packet of link %0d cut off, %0d words missing", copy_link, copy_remaining));
    for (int link = 0; link < LINKS; link++) begin
      if (copy_next[link] < copy_start[link].size())
        report_error($sformatf("link %0d: %0d of %0d COPY packets missing, first %h", link,
                               copy_start[link].size() - copy_next[link], copy_start[link].size(),
                               copy_words[link][copy_start[link][copy_next[link]]][63:0]));
      for (int packet = optional_next[link]; packet < optional_start[link].size(); packet++)
        optional_missing[link][packet] = 1'b1;
      missing = 0;
      for (int packet = 0; packet < optional_missing[link].size(); packet++)
        missing += int'(optional_missing[link][packet]);
      if (optional_start[link].size() > 0)
        $display("link %0d: %0d of %0d optional COPY packets missing", link, missing, optional_start[link].size());
      if (frame_next[link] < frame_expected[link].size())
        report_error($sformatf("link %0d: %0d of %0d FRAME words missing", link,
                               frame_expected[link].size() - frame_next[link], frame_expected[link].size()));
    end
    if (read_next < read_expected.size())
      report_error($sformatf("%0d of %0d READ_DATA words missing", read_expected.size() - read_next, read_expected.size()));
    foreach (lost_link[index]) begin
      missing = 0;
      for (int packet = 0; packet < lost_threshold[index] && packet < optional_missing[lost_link[index]].size(); packet++)
        missing += int'(optional_missing[lost_link[index]][packet]);
      if (lost_value[index] != 48'(missing))
        report_error($sformatf("link %0d: copy_lost reads %0d, but %0d optional COPY packets were missing",
                               lost_link[index], lost_value[index], missing));
    end
    $display("sideband: %0d words sent, %0d received, %0d RESTART (%0d with a word offered in the next cycle), %0d CREDIT",
             sideband_sent, sideband_received, restarts, first_offers, credit_words);

    if (case_names.size() > 1)
      $display("test %s: %s", test_name, failed ? "FAIL" : "PASS");
    if (failed)
      run_failed = 1'b1;
  endtask

  // Close the run with the latency figures of all its cases
  task automatic finish_run();
    finished = 1'b1;
    if (run_worst_latency >= 0) begin
      $display("FIGURE latency_cycles %0d", run_worst_latency);
      $display("FIGURE latency_spread_cycles %0d", run_worst_latency - run_best_latency);
      if (run_worst_latency != run_best_latency)
        report_error($sformatf("latency varies from %0d to %0d cycles over the cases", run_best_latency, run_worst_latency));
    end
    if (failed || run_failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Clear the bench state
  task automatic clear_state();
    cycle = 0;
    failed = 1'b0;
    tx_mismatches = 0;
    tx_low_errors = 0;
    latency_errors = 0;
    total_in = 0;
    total_out = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      in_flight_head[lane] = 0;
      in_flight_tail[lane] = 0;
      characters_in[lane] = 0;
      characters_out[lane] = 0;
      first_out_cycle[lane] = 0;
      last_out_cycle[lane] = 0;
      latency_low[lane] = 1 << 30;
      latency_high[lane] = -1;
      first_awaited[lane] = 1'b0;
      first_watched[lane] = 1'b0;
    end
    first_pending = 0;

    sideband_next = 0;
    sideband_sent = 0;
    sideband_received = 0;
    sideband_errors = 0;
    reset_changed_at = -1.0;
    for (int queue = 0; queue < QUEUES; queue++)
      credits[queue] = 0;
    offer_taken = 1'b0;
    first_offer = 1'b0;
    restart_received = 1'b0;
    first_offers = 0;
    restart_pending = 1'b1;
    restart_after_core = 1'b0;
    reset_event = 1'b0;
    restarts = 0;
    credit_words = 0;

    for (int link = 0; link < LINKS; link++) begin
      copy_words[link].delete();
      copy_start[link].delete();
      copy_length[link].delete();
      optional_words[link].delete();
      optional_start[link].delete();
      optional_length[link].delete();
      optional_missing[link].delete();
      frame_expected[link].delete();
    end
    read_expected.delete();
    read_threshold.delete();
    lost_link.delete();
    lost_threshold.delete();
    lost_value.delete();

    read_next = 0;
    copy_link = 0;
    copy_remaining = 0;
    copy_word_index = -1;
    copy_is_optional = 1'b0;
    copy_packet_end = 0;
    for (int link = 0; link < LINKS; link++) begin
      copy_next[link] = 0;
      optional_next[link] = 0;
      frame_next[link] = 0;
    end
  endtask

  // Stop at once with a verdict
  task automatic abandon_run(string text);
    $display("ERROR: %s", text);
    $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

  // Find the core cycles after which clk_sb is back at the same phase
  function automatic int sideband_alignment();
    real ratio;
    real error;
    for (int count = 1; count <= 10000; count++) begin
      ratio = real'(count) * core_period / SIDEBAND_PERIOD;
      error = (ratio - $floor(ratio + 0.5)) * SIDEBAND_PERIOD;
      if (error < 0.0005 && error > -0.0005)
        return count;
    end
    return 1;
  endfunction

  // Hold both resets between two cases until clk_sb is back at the first case's phase
  // The cases are generated for one phase of clk_sb against line 0 of ctl.hex.
  task automatic idle_between_cases();
    int cycles;
    rst_core_n = 1'b0;
    rst_sb_n = 1'b0;
    rx_valid = '0;
    rx_data = '0;
    sb_in_valid = 1'b0;
    sb_in_first = 1'b0;
    sb_in_data = '0;
    sb_out_ready = 1'b0;
    cycles = 0;
    deadline = $realtime + real'(align_cycles + WATCHDOG_CYCLES) * core_period;
    while (cycles < 16 || (core_edge + 1) % align_cycles != 1 % align_cycles) begin
      @(posedge clk_core);
      core_edge++;
      cycles++;
    end
    $display("both resets held for %0d cycles before test %s", cycles, case_names[case_index]);
  endtask

  // Run one case
  task automatic run_case();
    int file;
    string names [5];
    names = '{"ctl.hex", "rx.hex", "tx.hex", "sbin.hex", "sbout.hex"};

    test_name = case_names[case_index];
    clear_state();

    // Check that every file is there
    foreach (names[index]) begin
      file = $fopen({"tests/cases/", test_name, "/", names[index]}, "r");
      if (file == 0) begin
        abandon_run({"cannot read tests/cases/", test_name, "/", names[index]});
        return;
      end
      $fclose(file);
    end

    load_files();
    sort_sideband_in();
    sort_sideband_out();
    $display("test %s: %0d cycles, %0d sb_in words, %0d expected READ_DATA, period %0.3f ns",
             test_name, run_cycles, sideband_in_count, read_expected.size(), core_period);
    if (run_cycles == 0) begin
      abandon_run({"tests/cases/", test_name, "/ctl.hex holds no cycle"});
      return;
    end

    // Start comparing once the first core reset has acted
    first_compare_cycle = run_cycles;
    for (int index = 1; index < run_cycles; index++) begin
      if (!control_memory[index - 1][0]) begin
        first_compare_cycle = index;
        break;
      end
    end
    if (first_compare_cycle == run_cycles)
      report_error("no core reset in the run");

    // Assert the resets at time zero with an edge, so that the synchronizers clear at once
    rst_core_n = control_memory[0][0];
    rst_sb_n = control_memory[0][1];
    core_reset_before = 1'b1;
    cycles_since_release = 0;
    deadline = $realtime + real'(run_cycles + WATCHDOG_CYCLES) * core_period;
    loaded = 1'b1;

    // Step through the cycles
    // Inputs change and outputs are sampled at the falling edge, so that no rising edge
    // of the design races the bench.
    @(posedge clk_core);
    core_edge++;
    cycle = 0;
    while (cycle < run_cycles) begin
      @(negedge clk_core);
      check_transmit(cycle);
      measure_latency(cycle);
      apply_line(cycle);
      if (cycle > 0 && cycle % PROGRESS_EVERY == 0)
        report_progress(cycle);
      @(posedge clk_core);
      core_edge++;
      cycle++;
    end
    @(negedge clk_core);
    finish_case();
  endtask

  // Run the cases named in +test=NAME[,NAME...] in turn
  task automatic run_test();
    string list;
    int from;

    show_limit = 10;
    void'($value$plusargs("show=%d", show_limit));
    if (!$value$plusargs("test=%s", list)) begin
      abandon_run("no +test=NAME given");
      return;
    end
    from = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > from)
          case_names.push_back(list.substr(from, index - 1));
        from = index + 1;
      end
    end
    if (case_names.size() == 0) begin
      abandon_run("no case named in +test");
      return;
    end

    align_cycles = sideband_alignment();
    core_edge = 0;
    run_failed = 1'b0;
    run_worst_latency = -1;
    run_best_latency = 1 << 30;
    for (case_index = 0; case_index < case_names.size(); case_index++) begin
      if (case_index > 0)
        idle_between_cases();
      run_case();
    end
    finish_run();
  endtask

  initial
    run_test();

  // Stop a run that does not end
  initial begin
    wait (loaded);
    while (!finished) begin
      #(real'(PROGRESS_EVERY) * core_period);
      if (!finished && $realtime > deadline) begin
        $display("ERROR: watchdog, test %s did not end within %0d cycles", test_name, run_cycles + WATCHDOG_CYCLES);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
