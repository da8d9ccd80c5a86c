// Link unit testbench

module link_tb;

  localparam int LATENCY = 6;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #5 clk_core = ~clk_core;

  logic [7:0]   lane_dec_valid = '0;
  logic [15:0]  lane_dec_kind = '0;
  logic [127:0] lane_dec_data = '0;
  logic [31:0]  lane_dec_tag = '0;
  logic [7:0]   lane_dec_bad = '0;
  logic [7:0]   lane_spl_valid;
  logic [31:0]  lane_spl_tag;
  logic [15:0]  lane_spl_mask;
  logic [127:0] lane_spl_data;
  logic [2:0]   cfg_link_ctrl = '0;
  logic [13:0]  cfg_win_x0 = '0;
  logic [13:0]  cfg_win_x1 = '0;
  logic [11:0]  cfg_win_y0 = '0;
  logic [11:0]  cfg_win_y1 = '0;
  logic [3:0]   cfg_key = '0;
  logic [575:0] cfg_palette = '0;
  logic [64:0]  repl_word0 = '0;
  logic [64:0]  repl_word1 = '0;
  logic [4:0]   repl_count = '0;
  logic [1:0]   repl_pop;
  logic [64:0]  osd_word0 = '0;
  logic [64:0]  osd_word1 = '0;
  logic [3:0]   osd_count = '0;
  logic [1:0]   osd_pop;
  logic         copy_valid;
  logic         copy_first;
  logic [63:0]  copy_data;
  logic         copy_ready = 1'b1;
  logic         frame_valid;
  logic [3:0]   frame_number;
  logic         ev_unlock;
  logic         ev_osd_late;
  logic         ev_repl_dropped;
  logic         ev_repl_used;
  logic         ev_copy_lost;

  frl_link #(
    .LINK (1'b1)
  ) dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (1'b0),
    .lane_dec_valid  (lane_dec_valid),
    .lane_dec_kind   (lane_dec_kind),
    .lane_dec_data   (lane_dec_data),
    .lane_dec_tag    (lane_dec_tag),
    .lane_dec_bad    (lane_dec_bad),
    .lane_spl_valid  (lane_spl_valid),
    .lane_spl_tag    (lane_spl_tag),
    .lane_spl_mask   (lane_spl_mask),
    .lane_spl_data   (lane_spl_data),
    .cfg_link_ctrl   (cfg_link_ctrl),
    .cfg_win_x0      (cfg_win_x0),
    .cfg_win_x1      (cfg_win_x1),
    .cfg_win_y0      (cfg_win_y0),
    .cfg_win_y1      (cfg_win_y1),
    .cfg_key         (cfg_key),
    .cfg_palette     (cfg_palette),
    .repl_word0      (repl_word0),
    .repl_word1      (repl_word1),
    .repl_count      (repl_count),
    .repl_pop        (repl_pop),
    .osd_word0       (osd_word0),
    .osd_word1       (osd_word1),
    .osd_count       (osd_count),
    .osd_pop         (osd_pop),
    .copy_valid      (copy_valid),
    .copy_first      (copy_first),
    .copy_data       (copy_data),
    .copy_ready      (copy_ready),
    .frame_valid     (frame_valid),
    .frame_number    (frame_number),
    .ev_unlock       (ev_unlock),
    .ev_osd_late     (ev_osd_late),
    .ev_repl_dropped (ev_repl_dropped),
    .ev_repl_used    (ev_repl_used),
    .ev_copy_lost    (ev_copy_lost)
  );

  localparam logic [1:0] PAYLOAD  = 2'd0;
  localparam logic [1:0] PARITY   = 2'd1;
  localparam logic [1:0] CONTROL  = 2'd2;
  localparam logic [1:0] UNFRAMED = 2'd3;
  localparam logic [15:0] SR  = 16'd0;
  localparam logic [15:0] SSB = 16'd1;
  localparam logic [15:0] GAP = 16'd2;

  typedef struct {
    logic [1:0]  kind;
    logic [15:0] data;
    logic        bad;
    int          column;
  } character_t;

  typedef struct {
    logic [3:0]  tag;
    logic [1:0]  mask;
    logic [15:0] data;
    int          column;
  } decision_t;

  character_t lane_queue [4][$];
  decision_t  expected [4][$];
  logic [3:0] lane_tag_count [4];
  int         column_count;
  int         column_complete [int];
  int         column_checked [int];
  logic [64:0] repl_queue [$];
  int          repl_ready [$];
  logic [64:0] osd_queue [$];
  logic [63:0] copy_expected [$];
  logic        copy_first_expected [$];

  int cycle;
  int test_start;
  int errors;
  bit muted;
  int decisions;
  int lane_delay [4];
  int rate_mode;
  int phy_pattern [int];
  int unlock_events;
  int late_events;
  int used_events;
  int dropped_events;
  int lost_events;
  int frames_seen;
  int check_latency;
  int worst_latency;
  int bad_target;
  int copy_hold_cycles;
  int copy_space;
  int copy_lost_expected;

  // Settings of the model, as loaded at the last frame start
  logic [2:0]   model_ctrl;
  logic [13:0]  model_x0;
  logic [13:0]  model_x1;
  logic [11:0]  model_y0;
  logic [11:0]  model_y1;
  logic [3:0]   model_key;
  logic [575:0] model_palette;
  logic [3:0]   model_frame;
  logic         model_hold;
  int           data_columns;

  // OSD runs seen by the model
  typedef struct {
    logic [3:0]  frame;
    logic [11:0] line;
    logic [13:0] pixel;
    logic [63:0] words [$];
  } run_t;

  run_t model_runs [$];
  int   run_word;
  int   run_index;
  int   model_late;

  // Replacements seen by the model
  typedef struct {
    logic [15:0] number;
    logic [63:0] words [$];
  } replacement_t;

  replacement_t model_replacements [$];

  function automatic void fail(input string message);
    errors++;
    if (errors < 20 && !muted) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // Add one column: four characters of one kind, and what each lane expects back
  function automatic void add_column(input logic [1:0] kind, input logic [63:0] data, input logic bad,
                                     input logic [7:0] mask, input logic [63:0] replacement);
    if (column_count == bad_target) begin
      bad = 1'b1;
    end
    if (bad) begin
      model_hold = 1'b1;
    end
    if (model_hold) begin
      mask = 8'd0;
    end
    for (int k = 0; k < 4; k++) begin
      character_t character;
      character.kind = kind;
      character.data = data[63 - 16*k -: 16];
      character.bad = bad;
      character.column = column_count;
      lane_queue[k].push_back(character);
      if (kind != CONTROL) begin
        decision_t decision;
        decision.tag = lane_tag_count[k];
        decision.mask = mask[7 - 2*k -: 2];
        decision.data = replacement[63 - 16*k -: 16];
        decision.column = column_count;
        expected[k].push_back(decision);
        lane_tag_count[k] = lane_tag_count[k] + 4'd1;
      end
    end
    column_count++;
  endfunction

  function automatic void add_control(input logic [15:0] code);
    add_column(CONTROL, {code, code, code, code}, 1'b0, 8'd0, 64'd0);
    if (code != GAP) begin
      model_hold = 1'b0;
    end
  endfunction

  // Put parity columns between payload columns as a codeword boundary would
  function automatic void add_data(input logic [63:0] data, input logic [7:0] mask, input logic [63:0] replacement);
    add_column(PAYLOAD, data, 1'b0, mask, replacement);
    data_columns++;
    if (data_columns % 94 == 0) begin
      for (int p = 0; p < 5; p++) begin
        add_column(PARITY, {$urandom, $urandom}, 1'b0, 8'd0, 64'd0);
      end
      if ($urandom_range(1) == 1) begin
        add_control(GAP);
      end
    end
  endfunction

  function automatic int unit_size(input logic [1:0] sampling, input logic [1:0] depth);
    int component;
    component = 8 + 2 * int'(depth);
    return (sampling == 2'd2) ? 4 * component : 3 * component;
  endfunction

  // Compare an index position with a unit position: -1 behind, 0 equal, 1 ahead
  function automatic int compare_position(input logic [3:0] index_frame, input logic [11:0] index_line,
                                          input int index_pixel, input logic [11:0] line, input int pixel);
    logic [3:0] distance;
    distance = model_frame - index_frame;
    if (distance >= 4'd1 && distance <= 4'd8) begin
      return -1;
    end
    if (distance != 4'd0) begin
      return 1;
    end
    if (index_line < line) begin
      return -1;
    end
    if (index_line > line) begin
      return 1;
    end
    if (index_pixel < pixel) begin
      return -1;
    end
    return (index_pixel == pixel) ? 0 : 1;
  endfunction

  // Find the OSD index for a unit inside the window, or -1
  function automatic int take_index(input logic [11:0] line, input int pixel, input int step);
    while (model_runs.size() != 0) begin
      run_t run;
      int   index_pixel;
      int   relation;
      run = model_runs[0];
      index_pixel = int'(run.pixel) + (16 * run_word + run_index) * step;
      relation = compare_position(run.frame, run.line, index_pixel, line, pixel);
      if (relation == 1) begin
        return -1;
      end
      if (relation == 0) begin
        int value;
        value = int'(run.words[run_word][63 - 4*run_index -: 4]);
        run_index++;
        if (run_index == 16) begin
          run_index = 0;
          run_word++;
        end
        if (run_word == run.words.size()) begin
          run_word = 0;
          void'(model_runs.pop_front());
        end
        return value;
      end
      model_late++;
      run_index = 0;
      run_word++;
      if (run_word == run.words.size()) begin
        run_word = 0;
        void'(model_runs.pop_front());
      end
    end
    return -1;
  endfunction

  // Drop the words that a video header shows can no longer be used
  function automatic void prune_runs(input logic [11:0] line, input int pixel, input int step);
    while (model_runs.size() != 0) begin
      run_t run;
      int   index_pixel;
      run = model_runs[0];
      index_pixel = int'(run.pixel) + (16 * run_word + run_index) * step;
      if (compare_position(run.frame, run.line, index_pixel, line, pixel) != -1) begin
        break;
      end
      model_late++;
      run_index = 0;
      run_word++;
      if (run_word == run.words.size()) begin
        run_word = 0;
        void'(model_runs.pop_front());
      end
    end
  endfunction

  function automatic logic [47:0] unit_value(input logic [35:0] entry, input logic [1:0] sampling,
                                             input logic [1:0] depth, input logic [11:0] line);
    int          component;
    logic [11:0] c0;
    logic [11:0] c1;
    logic [11:0] c2;
    logic [47:0] value;
    component = 8 + 2 * int'(depth);
    c0 = entry[35:24];
    c1 = entry[23:12];
    c2 = entry[11:0];
    value = '0;
    for (int b = 0; b < component; b++) begin
      case (sampling)
        2'd2: begin
          value[4*component - 1 - (component - 1 - b)] = c0[b];
          value[3*component - 1 - (component - 1 - b)] = c1[b];
          value[2*component - 1 - (component - 1 - b)] = c0[b];
          value[component - 1 - (component - 1 - b)] = c2[b];
        end
        2'd3: begin
          value[3*component - 1 - (component - 1 - b)] = c0[b];
          value[2*component - 1 - (component - 1 - b)] = c0[b];
          value[component - 1 - (component - 1 - b)] = line[0] ? c2[b] : c1[b];
        end
        default: begin
          value[3*component - 1 - (component - 1 - b)] = c0[b];
          value[2*component - 1 - (component - 1 - b)] = c1[b];
          value[component - 1 - (component - 1 - b)] = c2[b];
        end
      endcase
    end
    return value;
  endfunction

  // Send a video packet and work out its overlay
  function automatic void add_video(input logic [11:0] line, input logic [13:0] first_pixel,
                                    input logic [1:0] sampling, input logic [1:0] depth,
                                    input int length, input logic frame_start);
    logic [63:0] header;
    logic [63:0] payload [];
    logic [63:0] result [];
    logic [63:0] replaced [];
    int          unit;
    int          step;
    header = {4'd1, 12'(length), line, first_pixel, sampling, depth, 1'b0, frame_start, 16'd0};
    if (frame_start) begin
      model_frame = model_frame + 4'd1;
      model_ctrl = cfg_link_ctrl;
      model_x0 = cfg_win_x0;
      model_x1 = cfg_win_x1;
      model_y0 = cfg_win_y0;
      model_y1 = cfg_win_y1;
      model_key = cfg_key;
      model_palette = cfg_palette;
    end
    payload = new[length];
    result = new[length];
    replaced = new[length];
    for (int c = 0; c < length; c++) begin
      payload[c] = {$urandom, $urandom};
      result[c] = payload[c];
      replaced[c] = 64'd0;
    end
    unit = unit_size(sampling, depth);
    step = (sampling[1]) ? 2 : 1;
    prune_runs(line, int'(first_pixel), step);
    if (depth != 2'd3) begin
      for (int u = 0; (u + 1) * unit <= 64 * length; u++) begin
        int pixel;
        pixel = int'(first_pixel) + u * step;
        if (model_ctrl[0] && line >= model_y0 && line <= model_y1 && pixel >= int'(model_x0)
            && pixel <= int'(model_x1)) begin
          int index;
          index = take_index(line, pixel, step);
          if (index >= 0 && 4'(index) != model_key) begin
            logic [47:0] value;
            value = unit_value(model_palette[36*index +: 36], sampling, depth, line);
            for (int b = 0; b < unit; b++) begin
              int position;
              position = u * unit + b;
              result[position / 64][63 - position % 64] = value[unit - 1 - b];
              replaced[position / 64][63 - position % 64] = 1'b1;
            end
          end
        end
      end
    end
    add_data(header, 8'd0, 64'd0);
    for (int c = 0; c < length; c++) begin
      logic [7:0] mask;
      for (int b = 0; b < 8; b++) begin
        mask[7 - b] = |replaced[c][63 - 8*b -: 8];
      end
      add_data(payload[c], mask, result[c]);
    end
  endfunction

  // Send an audio or metadata packet, replaced and copied as the model says
  function automatic void add_audio(input logic [3:0] kind, input logic [15:0] number, input int length,
                                    input bit allow_replace = 1'b1);
    logic [63:0] header;
    logic [63:0] words [$];
    logic        replace;
    logic        copy;
    header = {kind, 12'(length), number, 32'd0};
    replace = 1'b0;
    // Skip the replacement queue while a damaged column holds the link
    if (kind == 4'd3 && model_ctrl[1] && !model_hold && column_count != bad_target) begin
      while (model_replacements.size() != 0 && 16'(number - model_replacements[0].number) != 16'd0
             && 16'(number - model_replacements[0].number) < 16'd32768) begin
        void'(model_replacements.pop_front());
      end
      if (model_replacements.size() != 0 && model_replacements[0].number == number) begin
        if (model_replacements[0].words.size() == length && allow_replace) begin
          replace = 1'b1;
          words = model_replacements[0].words;
        end
        void'(model_replacements.pop_front());
      end
    end
    add_data(header, 8'd0, 64'd0);
    copy = model_ctrl[2] && !model_hold;
    if (copy && copy_hold_cycles != 0) begin
      if (1 + length > copy_space) begin
        copy = 1'b0;
        copy_lost_expected++;
      end else begin
        copy_space -= 1 + length;
      end
    end
    if (copy) begin
      copy_expected.push_back({4'd11, 1'b1, kind, number, 12'(length), 27'd0});
      copy_first_expected.push_back(1'b1);
    end
    for (int c = 0; c < length; c++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      if (replace) begin
        add_data(data, model_hold ? 8'd0 : 8'hFF, words[c]);
        data = words[c];
      end else begin
        add_data(data, 8'd0, 64'd0);
      end
      if (copy) begin
        copy_expected.push_back(data);
        copy_first_expected.push_back(1'b0);
      end
    end
  endfunction

  function automatic void add_other(input logic [3:0] kind, input int length);
    add_data({kind, 12'(length), 48'($urandom)}, 8'd0, 64'd0);
    for (int c = 0; c < length; c++) begin
      add_data({$urandom, $urandom}, 8'd0, 64'd0);
    end
  endfunction

  // Queue a replacement whose last word enters the queue in cycle ready,
  // the earlier words two cycles apart as the sideband delivers them
  function automatic void queue_replacement(input logic [15:0] number, input int length, input int ready = 0);
    replacement_t replacement;
    replacement.number = number;
    repl_queue.push_back({1'b1, 4'd3, 1'b1, number, 4'(length), 39'd0});
    repl_ready.push_back(ready - 2 * length);
    for (int w = 0; w < length; w++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      replacement.words.push_back(word);
      repl_queue.push_back({1'b0, word});
      repl_ready.push_back(ready - 2 * (length - 1 - w));
    end
    model_replacements.push_back(replacement);
  endfunction

  function automatic void queue_run(input logic [3:0] frame, input logic [11:0] line, input logic [13:0] pixel,
                                    input int words);
    run_t run;
    run.frame = frame;
    run.line = line;
    run.pixel = pixel;
    osd_queue.push_back({1'b1, 4'd4, 1'b1, frame, line, pixel, 3'(words), 26'd0});
    for (int w = 0; w < words; w++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      run.words.push_back(word);
      osd_queue.push_back({1'b0, word});
    end
    model_runs.push_back(run);
  endfunction

  // Drive the lanes: lane k delivers the PHY pattern lane_delay[k] cycles late
  task automatic drive_lanes();
    lane_dec_valid = '0;
    lane_dec_kind = '0;
    lane_dec_data = '0;
    lane_dec_tag = '0;
    lane_dec_bad = '0;
    for (int k = 0; k < 4; k++) begin
      int offered;
      int when;
      when = cycle - test_start - lane_delay[k];
      if (!phy_pattern.exists(when)) begin
        phy_pattern[when] = (rate_mode == 0) ? int'($urandom_range(2)) : rate_mode;
      end
      offered = (when >= 0) ? phy_pattern[when] : 0;
      for (int i = 0; i < offered && lane_queue[k].size() != 0; i++) begin
        character_t character;
        character = lane_queue[k].pop_front();
        lane_dec_valid[2*k + i] = 1'b1;
        lane_dec_kind[4*k + 2*i +: 2] = character.kind;
        lane_dec_data[32*k + 16*i +: 16] = character.data;
        lane_dec_bad[2*k + i] = character.bad;
        if (!column_complete.exists(character.column) || column_complete[character.column] < cycle) begin
          column_complete[character.column] = cycle;
        end
      end
    end
  endtask

  // Tags go out in order: the drive side counts them again per lane
  logic [3:0] drive_tag [4];

  task automatic retag();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 2; i++) begin
        if (lane_dec_valid[2*k + i] && lane_dec_kind[4*k + 2*i +: 2] != CONTROL) begin
          lane_dec_tag[8*k + 4*i +: 4] = drive_tag[k];
          drive_tag[k] = drive_tag[k] + 4'd1;
        end
      end
    end
  endtask

  // Check the decisions of one cycle
  task automatic check_outputs();
    for (int k = 0; k < 4; k++) begin
      if (lane_spl_valid[2*k + 1] && !lane_spl_valid[2*k]) begin
        fail($sformatf("lane %0d slot 1 valid without slot 0", k));
      end
      for (int i = 0; i < 2; i++) begin
        if (lane_spl_valid[2*k + i]) begin
          decision_t want;
          logic [1:0]  mask;
          logic [15:0] data;
          logic [15:0] byte_mask;
          decisions++;
          if (expected[k].size() == 0) begin
            fail($sformatf("lane %0d: decision with none expected", k));
            continue;
          end
          want = expected[k].pop_front();
          mask = lane_spl_mask[4*k + 2*i +: 2];
          data = lane_spl_data[32*k + 16*i +: 16];
          byte_mask = {{8{want.mask[1]}}, {8{want.mask[0]}}};
          if (lane_spl_tag[8*k + 4*i +: 4] != want.tag) begin
            fail($sformatf("lane %0d column %0d: tag %0d, expected %0d", k, want.column,
                           lane_spl_tag[8*k + 4*i +: 4], want.tag));
          end
          if (mask != want.mask || (data & byte_mask) != (want.data & byte_mask)) begin
            fail($sformatf("lane %0d column %0d: mask %b data %h, expected mask %b data %h", k, want.column,
                           mask, data, want.mask, want.data));
          end
          if (want.column >= 0 && column_complete.exists(want.column)) begin
            int latency;
            latency = cycle - column_complete[want.column];
            if (latency > worst_latency) begin
              worst_latency = latency;
            end
            if (want.column >= check_latency && check_latency != 0 && latency != LATENCY) begin
              fail($sformatf("lane %0d column %0d: latency %0d", k, want.column, latency));
            end
          end
        end
      end
    end
    if (copy_valid && copy_ready) begin
      if (copy_expected.size() == 0) begin
        fail("copy word with none expected");
      end else begin
        logic [63:0] want_data;
        logic        want_first;
        want_data = copy_expected.pop_front();
        want_first = copy_first_expected.pop_front();
        if (copy_data != want_data || copy_first != want_first) begin
          fail($sformatf("copy word %h first %b, expected %h first %b", copy_data, copy_first,
                         want_data, want_first));
        end
      end
    end
    unlock_events += int'(ev_unlock);
    late_events += int'(ev_osd_late);
    used_events += int'(ev_repl_used);
    dropped_events += int'(ev_repl_dropped);
    lost_events += int'(ev_copy_lost);
    frames_seen += int'(frame_valid);
  endtask

  // Serve the two queues as the sideband does
  task automatic serve_queues();
    for (int p = 0; p < int'(repl_pop); p++) begin
      if (repl_queue.size() == 0) begin
        fail("replacement pop from an empty queue");
      end else begin
        void'(repl_queue.pop_front());
        void'(repl_ready.pop_front());
      end
    end
    for (int p = 0; p < int'(osd_pop); p++) begin
      if (osd_queue.size() == 0) begin
        fail("OSD pop from an empty queue");
      end else begin
        void'(osd_queue.pop_front());
      end
    end
  endtask

  // Count whole replacements that have arrived, at most 16 words
  task automatic present_queues();
    int position;
    position = 0;
    while (position < repl_queue.size()) begin
      int last;
      last = position;
      if (repl_queue[position][64]) begin
        last = position + int'(repl_queue[position][42:39]);
      end
      if (last >= repl_queue.size() || last >= 16 || repl_ready[last] > cycle - test_start) begin
        break;
      end
      position = last + 1;
    end
    repl_count = 5'(position);
    repl_word0 = (repl_queue.size() > 0) ? repl_queue[0] : 65'd0;
    repl_word1 = (repl_queue.size() > 1) ? repl_queue[1] : 65'd0;
    osd_count = 4'((osd_queue.size() > 8) ? 8 : osd_queue.size());
    osd_word0 = (osd_queue.size() > 0) ? osd_queue[0] : 65'd0;
    osd_word1 = (osd_queue.size() > 1) ? osd_queue[1] : 65'd0;
  endtask

  // Run until every lane has been answered
  task automatic run_traffic(input int limit, input bit check_missing = 1'b1);
    int idle;
    idle = 0;

    // Offer characters in the first cycle after reset
    if (cycle == test_start) begin
      drive_lanes();
      retag();
      present_queues();
    end
    while ((idle < 40 || (copy_expected.size() != 0 && cycle - test_start < copy_hold_cycles + 200)) && limit > 0) begin
      @(posedge clk_core);
      check_outputs();
      serve_queues();
      cycle++;
      limit--;
      @(negedge clk_core);
      copy_ready = cycle - test_start >= copy_hold_cycles;
      drive_lanes();
      retag();
      present_queues();
      if (lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && lane_queue[2].size() == 0
          && lane_queue[3].size() == 0) begin
        idle++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (check_missing && expected[k].size() != 0) begin
        fail($sformatf("lane %0d: %0d decisions missing", k, expected[k].size()));
        expected[k].delete();
      end
    end
  endtask

  task automatic reset_link();
    rst_core_n = 1'b0;
    cfg_link_ctrl = 3'd0;
    cfg_win_x0 = 14'd0;
    cfg_win_x1 = 14'd0;
    cfg_win_y0 = 12'd0;
    cfg_win_y1 = 12'd0;
    cfg_key = 4'd0;
    cfg_palette = '0;
    copy_ready = 1'b1;
    column_count = 0;
    for (int k = 0; k < 4; k++) begin
      lane_queue[k].delete();
      expected[k].delete();
      lane_tag_count[k] = 4'd0;
      drive_tag[k] = 4'd0;
      lane_delay[k] = 0;
    end
    repl_queue.delete();
    repl_ready.delete();
    osd_queue.delete();
    copy_expected.delete();
    copy_first_expected.delete();
    model_runs.delete();
    model_replacements.delete();
    column_complete.delete();
    phy_pattern.delete();
    run_word = 0;
    run_index = 0;
    model_late = 0;
    model_ctrl = 3'd0;
    model_frame = 4'd0;
    model_hold = 1'b0;
    data_columns = 0;
    unlock_events = 0;
    late_events = 0;
    used_events = 0;
    dropped_events = 0;
    lost_events = 0;
    frames_seen = 0;
    worst_latency = 0;
    check_latency = 0;
    bad_target = -1;
    copy_hold_cycles = 0;
    copy_space = 16;
    copy_lost_expected = 0;
    @(negedge clk_core);
    lane_dec_valid = '0;
    present_queues();
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    test_start = cycle;
  endtask

  // Unframed columns and GAPs from before the first SR
  function automatic void add_garbage();
    int count;
    count = $urandom_range(6);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(3) == 0) begin
        add_column(CONTROL, {4{GAP}}, 1'b0, 8'd0, 64'd0);
      end else begin
        add_column(UNFRAMED, {$urandom, $urandom}, 1'b0, 8'd0, 64'd0);
      end
    end
  endfunction

  function automatic void report(input string name, input int errors_before);
    $display("%s %s: %0d decisions, worst latency %0d, unlock %0d, late %0d, used %0d, dropped %0d, lost %0d",
             (errors == errors_before) ? "PASS" : "FAIL", name, decisions, worst_latency, unlock_events,
             late_events, used_events, dropped_events, lost_events);
    decisions = 0;
  endfunction

  // Mixed traffic without overlay: every decision has mask zero
  task automatic test_plain(input int seed);
    int errors_before;
    errors_before = errors;
    reset_link();
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) begin
      lane_delay[k] = $urandom_range(2);
    end
    rate_mode = 0;
    add_garbage();
    add_control(SR);
    for (int p = 0; p < 60; p++) begin
      case ($urandom_range(4))
        0: add_video(12'($urandom_range(1000)), 14'($urandom_range(3000)), 2'($urandom), 2'($urandom),
                     $urandom_range(40), 1'($urandom));
        1: add_audio(4'd3, 16'($urandom), $urandom_range(4));
        2: add_audio(4'd4, 16'($urandom), $urandom_range(6));
        3: add_other(4'd2, $urandom_range(30));
        default: add_other(4'd0, $urandom_range(10));
      endcase
      if ($urandom_range(7) == 0) begin
        add_control(SSB);
      end
    end
    run_traffic(20000);
    if (unlock_events != 0) begin
      fail("unexpected loss of lock");
    end
    report($sformatf("plain traffic, seed %0d", seed), errors_before);
  endtask

  // Overlay in one format with a window inside the line and a run per line
  task automatic test_overlay(input logic [1:0] sampling, input logic [1:0] depth, input int seed);
    int errors_before;
    int step;
    int units;
    errors_before = errors;
    reset_link();
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) begin
      lane_delay[k] = $urandom_range(2);
    end
    rate_mode = 0;
    step = sampling[1] ? 2 : 1;
    cfg_link_ctrl = 3'b001;
    cfg_win_x0 = 14'(100 + $urandom_range(7));
    cfg_win_x1 = cfg_win_x0 + 14'(step * (40 + $urandom_range(40)));
    cfg_win_y0 = 12'd10;
    cfg_win_y1 = 12'd13;
    cfg_key = 4'($urandom);
    for (int i = 0; i < 16; i++) begin
      cfg_palette[36*i +: 36] = {4'($urandom), $urandom};
    end
    units = (int'(cfg_win_x1) - int'(cfg_win_x0)) / step + 1;
    add_garbage();
    add_control(SR);
    for (int line = 9; line <= 14; line++) begin
      if (line >= 10 && line <= 13) begin
        queue_run(4'd1, 12'(line), cfg_win_x0, (units + 15) / 16);
      end
    end
    for (int line = 9; line <= 14; line++) begin
      int length;
      length = 6 + (unit_size(sampling, depth) * (200 / step) + 63) / 64;
      add_video(12'(line), 14'd0, sampling, depth, length, line == 9);
      add_audio(4'd3, 16'(line), 2);
    end
    run_traffic(20000);
    if (late_events != model_late) begin
      fail($sformatf("%0d late OSD words, expected %0d", late_events, model_late));
    end
    report($sformatf("overlay sampling %0d depth %0d", sampling, depth), errors_before);
  endtask

  // Replacement, copy and a stale replacement
  task automatic test_replace();
    int errors_before;
    errors_before = errors;
    reset_link();
    void'($urandom(7));
    rate_mode = 0;
    cfg_link_ctrl = 3'b110;
    add_control(SR);
    queue_replacement(16'd5, 3);
    queue_replacement(16'd6, 4);
    queue_replacement(16'd8, 2);
    queue_replacement(16'd9, 4);
    add_video(12'd1, 14'd0, 2'd0, 2'd0, 3, 1'b1);
    for (int n = 5; n <= 10; n++) begin
      add_audio(4'd3, 16'(n), (n == 9) ? 2 : ((n == 5) ? 3 : 4));
      if (n == 6) begin
        add_audio(4'd4, 16'd100, 3);
      end
      for (int g = 0; g < 16; g++) begin
        add_data(64'd0, 8'd0, 64'd0);
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      queue_replacement(16'(40 + 2*pair), 1 + pair);
      queue_replacement(16'(41 + 2*pair), 4 - pair);
    end
    for (int pair = 0; pair < 4; pair++) begin
      add_audio(4'd3, 16'(40 + 2*pair), 1 + pair);
      add_audio(4'd3, 16'(41 + 2*pair), 4 - pair);
      for (int g = 0; g < 16 + pair; g++) begin
        add_data(64'd0, 8'd0, 64'd0);
      end
    end
    run_traffic(5000);
    if (used_events != 10 || dropped_events != 2) begin
      fail($sformatf("replacements used %0d dropped %0d, expected 10 and 2", used_events, dropped_events));
    end
    if (copy_expected.size() != 0) begin
      fail($sformatf("%0d copy words missing", copy_expected.size()));
    end
    report("replacement and copy", errors_before);
  endtask

  // Skew of four characters locks, five does not
  task automatic test_skew(input int skew);
    int errors_before;
    errors_before = errors;
    reset_link();
    rate_mode = 1;
    lane_delay[$urandom_range(3)] = skew;
    add_control(SR);
    for (int p = 0; p < 10; p++) begin
      add_other(4'd2, 20);
    end
    if (skew > 4) begin
      for (int k = 0; k < 4; k++) begin
        foreach (expected[k][i]) begin
          expected[k][i].mask = 2'd0;
        end
      end
    end
    check_latency = (skew <= 4) ? 3 : 0;
    run_traffic(5000);
    if ((skew > 4) != (unlock_events == 1)) begin
      fail($sformatf("skew %0d: %0d losses of lock", skew, unlock_events));
    end
    report($sformatf("skew %0d", skew), errors_before);
  endtask

  // A damaged codeword holds every decision until the next SSB
  task automatic test_hold();
    int errors_before;
    errors_before = errors;
    reset_link();
    void'($urandom(11));
    rate_mode = 0;
    cfg_link_ctrl = 3'b010;
    add_control(SR);
    add_video(12'd1, 14'd0, 2'd0, 2'd0, 2, 1'b1);
    queue_replacement(16'd20, 4);
    queue_replacement(16'd21, 2);
    bad_target = column_count + 3;
    add_audio(4'd3, 16'd20, 4);
    add_other(4'd2, 10);
    add_control(SSB);
    add_audio(4'd3, 16'd21, 2);
    add_other(4'd0, 3);
    run_traffic(3000);
    if (used_events != 2 || dropped_events != 0 || repl_queue.size() != 0) begin
      fail($sformatf("hold: used %0d dropped %0d, %0d words left", used_events, dropped_events,
                     repl_queue.size()));
    end
    report("bad codeword hold", errors_before);
  endtask

  // A header lost in a damaged column leaves its replacement to be dropped
  // at the next audio header, which still takes its own
  task automatic test_lost_header();
    int errors_before;
    errors_before = errors;
    reset_link();
    void'($urandom(13));
    rate_mode = 0;
    cfg_link_ctrl = 3'b010;
    add_control(SR);
    add_video(12'd1, 14'd0, 2'd0, 2'd0, 2, 1'b1);
    queue_replacement(16'd22, 3);
    queue_replacement(16'd23, 2);
    bad_target = column_count;
    add_audio(4'd3, 16'd22, 3);
    add_other(4'd2, 10);
    add_control(SSB);
    add_audio(4'd3, 16'd23, 2);
    add_other(4'd0, 3);
    run_traffic(3000);
    if (used_events != 1 || dropped_events != 1 || repl_queue.size() != 0) begin
      fail($sformatf("lost header: used %0d dropped %0d, %0d words left", used_events, dropped_events,
                     repl_queue.size()));
    end
    report("lost audio header", errors_before);
  endtask

  // A column of mixed kinds drops lock until the next SSB
  task automatic test_mismatch();
    int errors_before;
    errors_before = errors;
    reset_link();
    void'($urandom(12));
    rate_mode = 0;
    cfg_link_ctrl = 3'b010;
    add_control(SR);
    add_video(12'd1, 14'd0, 2'd0, 2'd0, 2, 1'b1);
    queue_replacement(16'd30, 2);
    queue_replacement(16'd31, 2);
    add_audio(4'd3, 16'd30, 2);
    add_column(PAYLOAD, {$urandom, $urandom}, 1'b0, 8'd0, 64'd0);
    lane_queue[2][lane_queue[2].size() - 1].kind = PARITY;
    model_hold = 1'b1;
    add_other(4'd2, 12);
    add_control(SSB);
    add_audio(4'd3, 16'd31, 2);
    add_other(4'd0, 3);
    run_traffic(3000);
    if (unlock_events != 1 || used_events != 2) begin
      fail($sformatf("mismatch: %0d losses of lock, %0d used", unlock_events, used_events));
    end
    report("mixed column", errors_before);
  endtask

  // Copies that do not fit while the sideband is stalled are lost
  task automatic test_copy_loss();
    int errors_before;
    errors_before = errors;
    reset_link();
    void'($urandom(13));
    rate_mode = 0;
    copy_hold_cycles = 400;
    cfg_link_ctrl = 3'b100;
    add_control(SR);
    add_video(12'd1, 14'd0, 2'd0, 2'd0, 1, 1'b1);
    for (int n = 0; n < 5; n++) begin
      add_audio(4'd3, 16'(n), 4);
      add_other(4'd0, 8);
    end
    run_traffic(3000);
    if (lost_events != copy_lost_expected || copy_expected.size() != 0) begin
      fail($sformatf("copy: %0d lost, expected %0d, %0d words missing", lost_events, copy_lost_expected,
                     copy_expected.size()));
    end
    report("copy buffer full", errors_before);
  endtask

  // Two replacements for packets that never arrived stand ahead of packet
  // 110's own, so it passes. Everything ahead of packet 111's replacement
  // is then stale, with the queue full, and 111 is replaced when its header
  // reaches the parser at least 20 cycles after 110's.
  task automatic test_stale_backlog(input int gap, input bit checked, output int distance, output bit replaced);
    int errors_before;
    int first;
    int second;
    errors_before = errors;
    muted = !checked;
    reset_link();
    void'($urandom(21));
    rate_mode = 2;
    cfg_link_ctrl = 3'b010;
    add_control(SR);
    add_video(12'd1, 14'd0, 2'd0, 2'd0, 3, 1'b1);
    add_other(4'd0, 30);
    queue_replacement(16'd101, 4);
    queue_replacement(16'd102, 4);
    for (int n = 103; n <= 108; n++) begin
      queue_replacement(16'(n), 1);
    end
    queue_replacement(16'd110, 1);
    queue_replacement(16'd111, 1);
    first = column_count;
    add_audio(4'd3, 16'd110, 1, 1'b0);
    add_other(4'd0, gap);
    second = column_count;
    add_audio(4'd3, 16'd111, 1);
    add_other(4'd0, 20);
    run_traffic(3000);
    distance = column_complete[second] - column_complete[first];
    replaced = errors == errors_before && used_events == 1 && dropped_events == 9;
    muted = 1'b0;
    if (checked) begin
      if (distance < 20) begin
        fail($sformatf("backlog: headers only %0d cycles apart", distance));
      end
      if (used_events != 1 || dropped_events != 9 || repl_queue.size() != 0) begin
        fail($sformatf("backlog: used %0d dropped %0d, expected 1 and 9, %0d words left", used_events,
                       dropped_events, repl_queue.size()));
      end
      report($sformatf("stale backlog, headers %0d cycles apart", distance), errors_before);
    end else begin
      errors = errors_before;
      decisions = 0;
    end
  endtask

  // Packet 200 is replaced, then seven stale replacements arrive as a burst
  // at the sideband's peak rate just ahead of packet 201's, whose last word
  // enters the queue in cycle h + offset of its header h at the parser
  int burst_header;

  function automatic void build_burst(input int offset, input int header_cycle);
    int ready;
    void'($urandom(23));
    rate_mode = 2;
    cfg_link_ctrl = 3'b010;
    add_control(SR);
    add_video(12'd1, 14'd0, 2'd0, 2'd0, 3, 1'b1);
    queue_replacement(16'd200, 2);
    add_audio(4'd3, 16'd200, 2);
    add_other(4'd0, 90);
    burst_header = column_count;
    ready = header_cycle + offset;
    for (int n = 0; n < 7; n++) begin
      queue_replacement(16'(190 + n), 1, ready - 10 - 4 * (6 - n));
    end
    queue_replacement(16'd201, 4, ready);
    add_audio(4'd3, 16'd201, 4);
    add_other(4'd0, 20);
  endfunction

  task automatic test_stale_burst(input int offset, input bit checked, output bit replaced);
    int errors_before;
    int header_cycle;

    // Find the header's cycle at the parser, then run again with the burst
    errors_before = errors;
    muted = 1'b1;
    reset_link();
    build_burst(0, 1000);
    run_traffic(3000);
    header_cycle = column_complete[burst_header] + 1 - test_start;
    errors = errors_before;
    muted = !checked;
    reset_link();
    build_burst(offset, header_cycle);
    run_traffic(3000);
    if (column_complete[burst_header] + 1 - test_start != header_cycle) begin
      fail("burst: header moved between runs");
    end
    replaced = errors == errors_before && used_events == 2 && dropped_events == 7;
    muted = 1'b0;
    if (checked) begin
      if (used_events != 2 || dropped_events != 7 || repl_queue.size() != 0) begin
        fail($sformatf("burst: used %0d dropped %0d, expected 2 and 7, %0d words left", used_events,
                       dropped_events, repl_queue.size()));
      end
      report($sformatf("stale burst, last word at h%0d", offset), errors_before);
    end else begin
      errors = errors_before;
      decisions = 0;
    end
  endtask

  // Runs go far past a window that starts at the packet's first pixel.
  // Line 10 leaves ten words past the window's right edge, and line 11's
  // header reaches the parser a number of cycles after line 10's last unit
  // inside the window.
  task automatic test_osd_leftovers(input int gap, input bit checked, output int distance, output bit clean);
    int errors_before;
    int last_unit;
    int next_header;
    errors_before = errors;
    muted = !checked;
    reset_link();
    void'($urandom(31));
    rate_mode = 2;
    cfg_link_ctrl = 3'b001;
    cfg_win_x0 = 14'd0;
    cfg_win_x1 = 14'd31;
    cfg_win_y0 = 12'd10;
    cfg_win_y1 = 12'd12;
    cfg_key = 4'd15;
    for (int i = 0; i < 16; i++) begin
      cfg_palette[36*i +: 36] = {4'($urandom), $urandom};
    end
    add_control(SR);
    queue_run(4'd1, 12'd10, 14'd0, 7);
    queue_run(4'd1, 12'd10, 14'd112, 5);
    queue_run(4'd1, 12'd11, 14'd0, 7);
    queue_run(4'd1, 12'd12, 14'd0, 2);
    add_video(12'd9, 14'd0, 2'd0, 2'd0, 4, 1'b1);
    add_other(4'd0, 40);
    last_unit = column_count + 12;
    add_video(12'd10, 14'd0, 2'd0, 2'd0, 12, 1'b0);
    add_other(4'd0, gap);
    next_header = column_count;
    add_video(12'd11, 14'd0, 2'd0, 2'd0, 12, 1'b0);
    add_other(4'd0, 40);
    add_video(12'd12, 14'd0, 2'd0, 2'd0, 12, 1'b0);
    add_other(4'd0, 20);
    run_traffic(4000);
    distance = column_complete[next_header] - column_complete[last_unit];
    if (late_events != model_late || model_late != 15) begin
      fail($sformatf("%0d late OSD words, expected %0d", late_events, model_late));
    end
    clean = errors == errors_before;
    muted = 1'b0;
    if (checked) begin
      report($sformatf("OSD words left past the window, header %0d cycles after the last unit", distance),
             errors_before);
    end else begin
      errors = errors_before;
      decisions = 0;
    end
  endtask

  // Reset in mid-traffic, then traffic from the first cycle after reset
  task automatic test_reset();
    int errors_before;
    errors_before = errors;
    reset_link();
    void'($urandom(14));
    rate_mode = 0;
    cfg_link_ctrl = 3'b111;
    add_control(SR);
    for (int p = 0; p < 20; p++) begin
      add_video(12'(p), 14'd0, 2'd0, 2'd1, 20, p == 0);
      add_audio(4'd4, 16'(p), 3);
    end
    run_traffic(150, 1'b0);
    test_plain(15);
    if (errors != errors_before) begin
      fail("reset in mid-traffic");
    end
  endtask

  // Packet 300's replacement waits in a slot while five replacements sent
  // after their packets had passed arrive behind it, then packet 301's.
  // Packets 300 and 301 come back to back, and both are replaced.
  int behind_first;
  int behind_second;

  function automatic void build_behind(input int first_cycle, input int second_cycle);
    int ready;
    void'($urandom(25));
    rate_mode = 2;
    cfg_link_ctrl = 3'b010;
    add_control(SR);
    add_video(12'd1, 14'd0, 2'd0, 2'd0, 3, 1'b1);
    queue_replacement(16'd300, 4);
    behind_first = column_count;
    add_audio(4'd3, 16'd299, 2);
    add_other(4'd0, 120);
    ready = first_cycle + 6;
    for (int n = 0; n < 5; n++) begin
      ready += 4;
      queue_replacement(16'(290 + n), 1, ready);
    end
    queue_replacement(16'd301, 4, second_cycle - 20);
    add_audio(4'd3, 16'd300, 4);
    behind_second = column_count;
    add_audio(4'd3, 16'd301, 4);
    add_other(4'd0, 20);
  endfunction

  task automatic test_stale_behind();
    int errors_before;
    int first_cycle;
    int second_cycle;

    // Find both headers' cycles at the parser, then run again with the arrivals
    errors_before = errors;
    muted = 1'b1;
    reset_link();
    build_behind(1000, 1000);
    run_traffic(3000);
    first_cycle = column_complete[behind_first] + 1 - test_start;
    second_cycle = column_complete[behind_second] + 1 - test_start;
    errors = errors_before;
    muted = 1'b0;
    reset_link();
    build_behind(first_cycle, second_cycle);
    run_traffic(3000);
    if (column_complete[behind_second] + 1 - test_start != second_cycle) begin
      fail("behind: header moved between runs");
    end
    if (used_events != 2 || dropped_events != 5 || repl_queue.size() != 0) begin
      fail($sformatf("behind: used %0d dropped %0d, expected 2 and 5, %0d words left", used_events,
                     dropped_events, repl_queue.size()));
    end
    report("stale replacements behind a waiting one", errors_before);
  endtask

  // Measure where each limit lies, then check the specified bound
  task automatic limits();
    int    distance;
    bit    good;
    string sweep;
    sweep = "";
    for (int gap = 40; gap >= 0; gap -= 2) begin
      test_stale_backlog(gap, 1'b0, distance, good);
      sweep = {sweep, $sformatf(" %0d%s", distance, good ? "" : "x")};
    end
    $display("INFO stale backlog, cycles between headers (x not replaced):%s", sweep);
    test_stale_backlog(38, 1'b1, distance, good);

    sweep = "";
    for (int offset = -24; offset <= 4; offset++) begin
      test_stale_burst(offset, 1'b0, good);
      sweep = {sweep, $sformatf(" %0d%s", offset, good ? "" : "x")};
    end
    $display("INFO stale burst, last word against h (x not used):%s", sweep);
    test_stale_burst(-20, 1'b1, good);
    test_stale_behind();
    test_stale_burst(3, 1'b0, good);
    if (good) begin
      fail("burst: replacement used with its last word at h+3");
    end

    sweep = "";
    for (int gap = 60; gap >= 0; gap -= 2) begin
      test_osd_leftovers(gap, 1'b0, distance, good);
      sweep = {sweep, $sformatf(" %0d%s", distance, good ? "" : "x")};
    end
    $display("INFO OSD leftovers, cycles from last unit to next header (x next line wrong):%s", sweep);
    test_osd_leftovers(48, 1'b1, distance, good);
    if (distance < 24) begin
      fail($sformatf("OSD leftovers: header only %0d cycles after the last unit", distance));
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    decisions = 0;
    for (int seed = 1; seed <= 8; seed++) begin
      test_plain(seed);
    end
    test_skew(4);
    test_skew(5);
    test_replace();
    test_hold();
    test_lost_header();
    test_mismatch();
    test_copy_loss();
    test_reset();
    for (int sampling = 0; sampling < 4; sampling++) begin
      for (int depth = 0; depth < 3; depth++) begin
        test_overlay(2'(sampling), 2'(depth), 10 * sampling + depth + 1);
      end
    end
    limits();
    if (errors == 0) begin
      $display("PASS link unit tests");
    end else begin
      $display("FAIL link unit tests: %0d errors", errors);
    end
    $finish;
  end

endmodule
