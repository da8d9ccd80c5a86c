// Sideband path unit bench

`timescale 1ps/1ps

module tb_sideband;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_sb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_sb_n = 1'b0;

  always #471 clk_core = ~clk_core;
  always #1250 clk_sb = ~clk_sb;

  logic rst_core_sync_n;
  logic rst_sb_sync_n;
  logic rst_sb_in_core_n;
  logic rst_core_in_sb_n;
  logic rst_sideband_core_n;
  logic rst_sideband_sb_n;

  reset_sync u_reset_core (.clk(clk_core), .rst_n_async(rst_core_n), .test_mode(1'b0), .rst_n_sync(rst_core_sync_n));
  reset_sync u_reset_sb (.clk(clk_sb), .rst_n_async(rst_sb_n), .test_mode(1'b0), .rst_n_sync(rst_sb_sync_n));
  reset_sync u_reset_sb_in_core (.clk(clk_core), .rst_n_async(rst_sb_n), .test_mode(1'b0), .rst_n_sync(rst_sb_in_core_n));
  reset_sync u_reset_core_in_sb (.clk(clk_sb), .rst_n_async(rst_core_n), .test_mode(1'b0), .rst_n_sync(rst_core_in_sb_n));

  assign rst_sideband_core_n = rst_core_sync_n & rst_sb_in_core_n;
  assign rst_sideband_sb_n   = rst_sb_sync_n & rst_core_in_sb_n;

  // ports
  logic        sb_in_valid = 1'b0;
  logic        sb_in_ready;
  logic        sb_in_first = 1'b0;
  logic [63:0] sb_in_data = '0;
  logic        sb_out_valid;
  logic        sb_out_ready = 1'b1;
  logic        sb_out_first;
  logic [63:0] sb_out_data;
  logic        restart_taken;

  logic [48:0] config_word;
  logic [3:0]  config_count;
  logic        config_pop;
  logic [3:0]  config_stored;
  logic [3:0]  config_aborted;
  logic [64:0] repl_word0 [2];
  logic [64:0] repl_word1 [2];
  logic [4:0]  repl_count [2];
  logic [1:0]  repl_pop [2];
  logic [4:0]  repl_stored [2];
  logic [4:0]  repl_aborted [2];
  logic [64:0] osd_word0 [2];
  logic [64:0] osd_word1 [2];
  logic [3:0]  osd_count [2];
  logic [1:0]  osd_pop [2];
  logic [3:0]  osd_stored [2];
  logic [3:0]  osd_aborted [2];
  logic [1:0]  bad_words;

  logic        read_valid;
  logic [11:0] read_address;
  logic [47:0] read_data;
  logic        read_ready;
  logic        counter_clear;
  logic [11:0] counter_address;
  logic [15:0] counter_read_data;

  logic        copy_valid [2];
  logic        copy_first [2];
  logic [63:0] copy_data [2];
  logic        copy_ready [2];
  logic        frame_valid [2];
  logic [3:0]  frame_number [2];

  logic [15:0] lane_code_violation = '0;
  logic [7:0]  lane_single = '0;
  logic [1:0]  link_unlock = '0;
  logic [1:0]  link_frame_events;

  logic [2:0]   link_ctrl [2];
  logic [13:0]  win_x0 [2];
  logic [13:0]  win_x1 [2];
  logic [11:0]  win_y0 [2];
  logic [11:0]  win_y1 [2];
  logic [3:0]   key [2];
  logic [575:0] palette [2];

  sideband_rx u_rx (
    .scan_en (1'b0), .clk_sb (clk_sb), .rst_sideband_sb_n (rst_sideband_sb_n),
    .sb_in_valid (sb_in_valid), .sb_in_ready (sb_in_ready), .sb_in_first (sb_in_first), .sb_in_data (sb_in_data),
    .restart_taken (restart_taken), .clk_core (clk_core), .rst_core_n (rst_core_sync_n),
    .rst_sideband_core_n (rst_sideband_core_n),
    .config_word (config_word), .config_count (config_count), .config_pop (config_pop),
    .config_stored (config_stored), .config_aborted (config_aborted),
    .repl_main_word0 (repl_word0[0]), .repl_main_word1 (repl_word1[0]), .repl_main_count (repl_count[0]),
    .repl_main_pop (repl_pop[0]), .repl_main_stored (repl_stored[0]), .repl_main_aborted (repl_aborted[0]),
    .repl_zone2_word0 (repl_word0[1]), .repl_zone2_word1 (repl_word1[1]), .repl_zone2_count (repl_count[1]),
    .repl_zone2_pop (repl_pop[1]), .repl_zone2_stored (repl_stored[1]), .repl_zone2_aborted (repl_aborted[1]),
    .osd_main_word0 (osd_word0[0]), .osd_main_word1 (osd_word1[0]), .osd_main_count (osd_count[0]),
    .osd_main_pop (osd_pop[0]), .osd_main_stored (osd_stored[0]), .osd_main_aborted (osd_aborted[0]),
    .osd_zone2_word0 (osd_word0[1]), .osd_zone2_word1 (osd_word1[1]), .osd_zone2_count (osd_count[1]),
    .osd_zone2_pop (osd_pop[1]), .osd_zone2_stored (osd_stored[1]), .osd_zone2_aborted (osd_aborted[1]),
    .bad_words (bad_words)
  );

  sideband_tx u_tx (
    .scan_en (1'b0), .clk_core (clk_core), .rst_sideband_core_n (rst_sideband_core_n),
    .config_stored (config_stored), .repl_main_stored (repl_stored[0]), .repl_zone2_stored (repl_stored[1]),
    .osd_main_stored (osd_stored[0]), .osd_zone2_stored (osd_stored[1]),
    .config_pop (config_pop), .repl_main_pop (repl_pop[0]), .repl_zone2_pop (repl_pop[1]),
    .osd_main_pop (osd_pop[0]), .osd_zone2_pop (osd_pop[1]),
    .config_aborted (config_aborted), .repl_main_aborted (repl_aborted[0]), .repl_zone2_aborted (repl_aborted[1]),
    .osd_main_aborted (osd_aborted[0]), .osd_zone2_aborted (osd_aborted[1]),
    .read_valid (read_valid), .read_address (read_address), .read_data (read_data), .read_ready (read_ready),
    .frame_main_valid (frame_valid[0]), .frame_main_number (frame_number[0]),
    .frame_zone2_valid (frame_valid[1]), .frame_zone2_number (frame_number[1]),
    .copy_main_valid (copy_valid[0]), .copy_main_first (copy_first[0]), .copy_main_data (copy_data[0]),
    .copy_main_ready (copy_ready[0]),
    .copy_zone2_valid (copy_valid[1]), .copy_zone2_first (copy_first[1]), .copy_zone2_data (copy_data[1]),
    .copy_zone2_ready (copy_ready[1]),
    .clk_sb (clk_sb), .rst_sideband_sb_n (rst_sideband_sb_n),
    .sb_out_valid (sb_out_valid), .sb_out_ready (sb_out_ready), .sb_out_first (sb_out_first),
    .sb_out_data (sb_out_data), .restart_taken (restart_taken)
  );

  config_regs u_regs (
    .clk (clk_core), .rst_n (rst_core_sync_n), .scan_en (1'b0),
    .config_word (config_word), .config_count (config_count), .config_pop (config_pop),
    .counter_clear (counter_clear), .counter_address (counter_address), .counter_read_data (counter_read_data),
    .read_valid (read_valid), .read_address (read_address), .read_data (read_data), .read_ready (read_ready),
    .main_link_ctrl (link_ctrl[0]), .main_win_x0 (win_x0[0]), .main_win_x1 (win_x1[0]),
    .main_win_y0 (win_y0[0]), .main_win_y1 (win_y1[0]), .main_key (key[0]), .main_palette (palette[0]),
    .zone2_link_ctrl (link_ctrl[1]), .zone2_win_x0 (win_x0[1]), .zone2_win_x1 (win_x1[1]),
    .zone2_win_y0 (win_y0[1]), .zone2_win_y1 (win_y1[1]), .zone2_key (key[1]), .zone2_palette (palette[1])
  );

  assign link_frame_events = {frame_valid[1], frame_valid[0]};

  status_counters u_counters (
    .clk (clk_core), .rst_n (rst_core_sync_n),
    .lane_code_violation (lane_code_violation), .lane_framing_error (lane_single), .lane_cw_corrected (8'd0),
    .lane_cw_uncorr (8'd0), .lane_cw_late (8'd0), .lane_decision_stale (16'd0), .lane_decision_missing (16'd0),
    .link_unlock (link_unlock), .link_osd_late (2'd0), .link_repl_dropped (2'd0), .link_repl_used (2'd0),
    .link_copy_lost (2'd0), .link_frame (link_frame_events), .sb_bad_words (bad_words),
    .clear (counter_clear), .address (counter_address), .read_data (counter_read_data)
  );

  // count errors
  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR at %0t ps: %s", $time, text);
    errors++;
  endtask

  // queue depths in the order config, replacement main, zone-2, OSD main, zone-2
  int depth [5] = '{8, 16, 16, 8, 8};

  // model the processor
  typedef struct {
    logic        first;
    logic [63:0] data;
    int          queue;
  } sb_word_t;

  sb_word_t send_list [$];
  int       credits [5];
  int       restarts = 0;
  int       credit_words = 0;
  logic     send_enable = 1'b1;
  logic     expect_restart = 1'b1;
  int       sent_words = 0;
  int       transfers_after_restart = -1;
  int       sb_cycle = 0;
  logic     credit_check = 1'b1;
  int       restart_cycle = 0;
  int       first_transfer_cycle = 0;

  typedef struct {
    logic [11:0] address;
    logic [47:0] data;
  } read_t;

  read_t       read_list [$];
  logic [4:0]  frame_list [$];
  logic [63:0] copy_list [$];
  int          copy_remaining = 0;
  logic [63:0] copy_header = '0;
  int          copy_words_seen = 0;

  // send words against credits, valid held through resets
  always @(posedge clk_sb) begin
    sb_cycle <= sb_cycle + 1;
    if (sb_in_valid && sb_in_ready) begin
      if (!restart_taken) begin
        fail("sb_in took a word before the RESTART word was taken");
      end
      if (transfers_after_restart == 0) begin
        first_transfer_cycle = sb_cycle;
      end
      transfers_after_restart++;
      credits[send_list[0].queue]--;
      void'(send_list.pop_front());
      sent_words++;
    end

    if (send_enable && send_list.size() != 0 && (credits[send_list[0].queue] > 0 || !credit_check)) begin
      sb_in_valid <= 1'b1;
      sb_in_first <= send_list[0].first;
      sb_in_data  <= send_list[0].data;
    end else begin
      sb_in_valid <= 1'b0;
    end
  end

  // receive and parse sb_out; a reset cuts any COPY packet
  always @(posedge clk_sb) begin
    if (expect_restart) begin
      copy_remaining = 0;
    end
    if (sb_out_valid && sb_out_ready) begin
      if (copy_remaining > 0) begin
        if (sb_out_first) begin
          fail("COPY packet interleaved with another word");
        end
        if (sb_out_data[63:16] != {32'(copy_header[59]), copy_header[54:39]}
            || int'(sb_out_data[15:0]) != int'(copy_header[38:27]) - copy_remaining) begin
          fail($sformatf("COPY word %h does not follow header %h", sb_out_data, copy_header));
        end
        copy_list.push_back(sb_out_data);
        copy_remaining--;
        copy_words_seen++;
      end else if (!sb_out_first) begin
        fail($sformatf("sb_out word without first mark outside a packet: %h", sb_out_data));
      end else if (expect_restart && sb_out_data[63:60] != 4'd8) begin
        fail($sformatf("first word after reset is not RESTART: %h", sb_out_data));
      end else begin
        case (sb_out_data[63:60])
          4'd8: begin
            credits[0] = sb_out_data[59:55];
            credits[1] = sb_out_data[54:50];
            credits[2] = sb_out_data[49:45];
            credits[3] = sb_out_data[44:40];
            credits[4] = sb_out_data[39:35];
            restarts++;
            expect_restart = 1'b0;
            transfers_after_restart = 0;
            restart_cycle = sb_cycle;
            // start a new packet: drop the rest of a packet cut by the reset
            while (send_list.size() != 0 && !send_list[0].first) begin
              void'(send_list.pop_front());
            end
          end
          4'd9: begin
            credits[0] += sb_out_data[59:55];
            credits[1] += sb_out_data[54:50];
            credits[2] += sb_out_data[49:45];
            credits[3] += sb_out_data[44:40];
            credits[4] += sb_out_data[39:35];
            credit_words++;
          end
          4'd10: begin
            read_t answer;
            answer.address = sb_out_data[59:48];
            answer.data    = sb_out_data[47:0];
            read_list.push_back(answer);
          end
          4'd11: begin
            copy_list.push_back(sb_out_data);
            copy_header = sb_out_data;
            copy_remaining = int'(sb_out_data[38:27]);
            copy_words_seen++;
          end
          4'd12: begin
            frame_list.push_back(sb_out_data[59:55]);
          end
          default: fail($sformatf("unknown sb_out word %h", sb_out_data));
        endcase
      end
    end
    for (int queue = 0; queue < 5; queue++) begin
      if (credit_check && (credits[queue] < 0 || credits[queue] > depth[queue])) begin
        fail($sformatf("queue %0d credit count %0d out of range", queue, credits[queue]));
      end
    end
  end

  // model the links
  logic repl_auto = 1'b1;
  logic osd_auto = 1'b1;
  logic [64:0] repl_seen [2][$];
  logic [64:0] osd_seen [2][$];

  // check each popped word against the header it follows
  logic [64:0] repl_header [2];
  logic [64:0] osd_header [2];
  int          repl_index [2];
  int          osd_index [2];

  logic        repl_open [2] = '{1'b0, 1'b0};
  logic        osd_open [2] = '{1'b0, 1'b0};

  task automatic check_repl_word(input int link, input logic [64:0] value);
    if (value[64]) begin
      if (repl_open[link] && repl_index[link] != int'(repl_header[link][42:39])) begin
        fail($sformatf("link %0d replacement header %h after %0d of %0d words", link, value, repl_index[link],
                       repl_header[link][42:39]));
      end
      repl_open[link] = 1'b1;
      repl_header[link] = value;
      repl_index[link] = 0;
    end else begin
      if (value[31:16] != repl_header[link][58:43] || value[15:0] != 16'hABCD
          || int'(value[47:32]) != repl_index[link]) begin
        fail($sformatf("link %0d replacement word %h does not follow header %h at %0d", link, value,
                       repl_header[link], repl_index[link]));
      end
      repl_index[link]++;
    end
  endtask

  task automatic check_osd_word(input int link, input logic [64:0] value);
    if (value[64]) begin
      if (osd_open[link] && osd_index[link] != int'(osd_header[link][28:26])) begin
        fail($sformatf("link %0d OSD header %h after %0d of %0d words", link, value, osd_index[link],
                       osd_header[link][28:26]));
      end
      osd_open[link] = 1'b1;
      osd_header[link] = value;
      osd_index[link] = 0;
    end else begin
      if (value[63:32] != 32'(osd_header[link][54:43]) || value[31:16] != 16'(osd_header[link][42:29])
          || int'(value[15:0]) != osd_index[link]) begin
        fail($sformatf("link %0d OSD word %h does not follow header %h at %0d", link, value,
                       osd_header[link], osd_index[link]));
      end
      osd_index[link]++;
    end
  endtask

  // pop whole packets from the replacement and OSD queues, two words a cycle
  for (genvar link = 0; link < 2; link++) begin : g_link_model
    int repl_left = 0;
    int osd_left = 0;

    always @(posedge clk_core) begin
      int take;
      int count;

      repl_pop[link] <= 2'd0;
      osd_pop[link]  <= 2'd0;

      count = int'(repl_count[link]) - int'(repl_pop[link]);
      if (repl_auto && rst_core_sync_n && count > 0) begin
        if (repl_left == 0 && repl_pop[link] == 2'd0) begin
          if (!repl_word0[link][64]) begin
            fail("replacement queue head is not a header");
          end
          if (count >= int'(repl_word0[link][42:39]) + 1) begin
            repl_left = int'(repl_word0[link][42:39]) + 1;
          end
        end
        if (repl_left > 0 && repl_pop[link] == 2'd0 && $urandom_range(0, 3) != 0) begin
          take = (repl_left >= 2 && count >= 2 && $urandom_range(0, 1) == 1) ? 2 : 1;
          repl_seen[link].push_back(repl_word0[link]);
          check_repl_word(link, repl_word0[link]);
          if (take == 2) begin
            repl_seen[link].push_back(repl_word1[link]);
            check_repl_word(link, repl_word1[link]);
          end
          repl_pop[link] <= 2'(take);
          repl_left -= take;
        end
      end

      count = int'(osd_count[link]) - int'(osd_pop[link]);
      if (osd_auto && rst_core_sync_n && count > 0 && osd_pop[link] == 2'd0 && $urandom_range(0, 3) != 0) begin
        if (osd_left == 0) begin
          if (!osd_word0[link][64]) begin
            fail("OSD queue head is not a header");
          end
          osd_left = int'(osd_word0[link][28:26]) + 1;
        end
        take = (osd_left >= 2 && count >= 2) ? 2 : 1;
        osd_seen[link].push_back(osd_word0[link]);
        check_osd_word(link, osd_word0[link]);
        if (take == 2) begin
          osd_seen[link].push_back(osd_word1[link]);
          check_osd_word(link, osd_word1[link]);
        end
        osd_pop[link] <= 2'(take);
        osd_left -= take;
      end

      if (!rst_core_sync_n) begin
        repl_left = 0;
        osd_left = 0;
        repl_open[link] = 1'b0;
        osd_open[link] = 1'b0;
      end
    end
  end

  // present copy packets and frame starts
  logic [64:0] copy_source [2][$];

  for (genvar link = 0; link < 2; link++) begin : g_copy_model
    always @(posedge clk_core) begin
      if (copy_valid[link] && copy_ready[link]) begin
        void'(copy_source[link].pop_front());
      end
    end

    assign copy_valid[link] = copy_source[link].size() != 0;
    assign copy_first[link] = copy_valid[link] ? copy_source[link][0][64] : 1'b0;
    assign copy_data[link]  = copy_valid[link] ? copy_source[link][0][63:0] : '0;
  end

  initial begin
    frame_valid[0] = 1'b0;
    frame_valid[1] = 1'b0;
    frame_number[0] = '0;
    frame_number[1] = '0;
    repl_pop[0] = '0;
    repl_pop[1] = '0;
    osd_pop[0] = '0;
    osd_pop[1] = '0;
  end

  // build words
  function automatic sb_word_t word(input logic first, input logic [63:0] data, input int queue);
    sb_word_t result;
    result.first = first;
    result.data  = data;
    result.queue = queue;
    return result;
  endfunction

  task automatic config_write(input logic [11:0] address, input logic [47:0] data);
    send_list.push_back(word(1'b1, {4'd1, address, data}, 0));
  endtask

  task automatic config_read(input logic [11:0] address);
    send_list.push_back(word(1'b1, {4'd2, address, 48'd0}, 0));
  endtask

  task automatic send_replace(input int link, input logic [15:0] packet, input int length, input int seed);
    send_list.push_back(word(1'b1, {4'd3, 1'(link), packet, 4'(length), 39'd0}, 1 + link));
    for (int index = 0; index < length; index++) begin
      send_list.push_back(word(1'b0, {16'(seed), 16'(index), packet, 16'hABCD}, 1 + link));
    end
  endtask

  task automatic send_osd(input int link, input int frame, input int line, input int pixel, input int words);
    send_list.push_back(word(1'b1, {4'd4, 1'(link), 4'(frame), 12'(line), 14'(pixel), 3'(words), 26'd0}, 3 + link));
    for (int index = 0; index < words; index++) begin
      send_list.push_back(word(1'b0, {32'(line), 16'(pixel), 16'(index)}, 3 + link));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_sent(input int limit);
    int cycles = 0;
    while (send_list.size() != 0 && cycles < limit) begin
      @(posedge clk_sb);
      cycles++;
    end
    if (send_list.size() != 0) begin
      fail($sformatf("%0d words not sent", send_list.size()));
    end
    wait_core(60);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [47:0] expected);
    int cycles = 0;
    read_list.delete();
    config_read(address);
    while (read_list.size() == 0 && cycles < 400) begin
      @(posedge clk_sb);
      cycles++;
    end
    if (read_list.size() == 0) begin
      fail($sformatf("no READ_DATA for %h", address));
    end else if (read_list[0].address != address || read_list[0].data != expected) begin
      fail($sformatf("READ_DATA %h = %h, expected %h = %h", read_list[0].address, read_list[0].data,
                     address, expected));
    end
  endtask

  task automatic check_credits_home(input string step);
    wait_core(200);
    for (int queue = 0; queue < 5; queue++) begin
      if (credits[queue] != depth[queue]) begin
        fail($sformatf("%s: queue %0d has %0d credits, expected %0d", step, queue, credits[queue], depth[queue]));
      end
    end
  endtask

  task automatic release_resets();
    @(negedge clk_sb);
    rst_core_n = 1'b1;
    rst_sb_n = 1'b1;
  endtask

  task automatic wait_restart(input int restarts_seen, input string step);
    int cycles = 0;
    while (restarts == restarts_seen && cycles < 200) begin
      @(posedge clk_sb);
      cycles++;
    end
    if (restarts == restarts_seen) begin
      fail($sformatf("%s: no RESTART word", step));
    end
  endtask

  // run the tests
  logic [64:0] expected_words [$];
  int          restarts_before;
  int          good_words;

  initial begin
    // reset both domains
    $display("sideband: reset");
    repeat (5) @(posedge clk_sb);
    if (sb_out_valid !== 1'b0 || sb_in_ready !== 1'b0) begin
      fail("handshake open during reset");
    end
    config_write(12'h100, 48'h5);
    release_resets();
    wait_restart(0, "power-up");
    if (credits[0] != 8 || credits[1] != 16 || credits[2] != 16 || credits[3] != 8 || credits[4] != 8) begin
      fail($sformatf("power-up RESTART values %0d %0d %0d %0d %0d", credits[0], credits[1], credits[2],
                     credits[3], credits[4]));
    end
    wait_sent(100);
    if (first_transfer_cycle != restart_cycle + 1) begin
      fail($sformatf("first sb_in transfer %0d cycles after RESTART", first_transfer_cycle - restart_cycle));
    end

    // registers
    $display("sideband: link registers written and read back");
    config_write(12'h101, {18'd0, 14'd1919, 2'd0, 14'd64});
    config_write(12'h102, {20'd0, 12'd1079, 4'd0, 12'd32});
    config_write(12'h103, 48'h7);
    config_write(12'h200, 48'h3);
    config_write(12'h201, {18'd0, 14'd99, 2'd0, 14'd9});
    for (int entry = 0; entry < 16; entry++) begin
      config_write(12'h110 + 12'(entry), {12'hFFF, 36'h123456789 ^ 36'(entry * 36'h111111111)});
      config_write(12'h210 + 12'(entry), {12'd0, 36'(entry) << 20});
    end
    config_write(12'h104, 48'hFFFF);
    config_write(12'h2FF, 48'hFFFF);
    wait_sent(2000);
    if (link_ctrl[0] != 3'h5 || win_x0[0] != 14'd64 || win_x1[0] != 14'd1919 || win_y0[0] != 12'd32
        || win_y1[0] != 12'd1079 || key[0] != 4'h7 || link_ctrl[1] != 3'h3 || win_x0[1] != 14'd9
        || win_x1[1] != 14'd99 || key[1] != 4'h0) begin
      fail("link register outputs wrong");
    end
    for (int entry = 0; entry < 16; entry++) begin
      if (palette[0][36*entry +: 36] != (36'h123456789 ^ 36'(entry * 36'h111111111))) begin
        fail($sformatf("main palette entry %0d wrong", entry));
      end
      if (palette[1][36*entry +: 36] != (36'(entry) << 20)) begin
        fail($sformatf("zone-2 palette entry %0d wrong", entry));
      end
    end
    read_expect(12'h100, 48'h5);
    read_expect(12'h101, {18'd0, 14'd1919, 2'd0, 14'd64});
    read_expect(12'h102, {20'd0, 12'd1079, 4'd0, 12'd32});
    read_expect(12'h113, {12'd0, 36'h123456789 ^ 36'(3 * 36'h111111111)});
    read_expect(12'h21F, {12'd0, 36'(15) << 20});
    read_expect(12'h104, 48'h0);
    read_expect(12'h000, 48'h0);
    read_expect(12'h37F, 48'h0);
    check_credits_home("registers");

    // replacement packets, whole-packet visibility and two read ports
    $display("sideband: replacement and OSD queues");
    repl_auto = 1'b0;
    send_replace(0, 16'd7, 3, 1);
    send_list.pop_back();
    wait_sent(200);
    if (repl_count[0] != 0 || repl_stored[0] != 3) begin
      fail($sformatf("partial replacement visible: count %0d stored %0d", repl_count[0], repl_stored[0]));
    end
    send_list.push_back(word(1'b0, {16'd1, 16'd2, 16'd7, 16'hABCD}, 1));
    wait_sent(200);
    if (repl_count[0] != 4) begin
      fail($sformatf("whole replacement not visible: count %0d", repl_count[0]));
    end
    if (repl_word0[0] != {1'b1, 4'd3, 1'b0, 16'd7, 4'd3, 39'd0} || repl_word1[0] != {1'b0, 16'd1, 16'd0, 16'd7, 16'hABCD}) begin
      fail("replacement queue head words wrong");
    end
    repl_auto = 1'b1;
    for (int packet = 0; packet < 12; packet++) begin
      send_replace(packet % 2, 16'(100 + packet), 1 + packet % 8, packet);
      send_osd(packet % 2, packet, 10 + packet, 3 * packet, 1 + packet % 7);
    end
    wait_sent(4000);
    check_credits_home("queues");
    if (repl_seen[0].size() != 4 + 6 + 20 || repl_seen[1].size() != 6 + 26) begin
      fail($sformatf("replacement words seen %0d %0d", repl_seen[0].size(), repl_seen[1].size()));
    end
    if (osd_seen[0].size() != 6 + 22 || osd_seen[1].size() != 6 + 21) begin
      fail($sformatf("OSD words seen %0d %0d", osd_seen[0].size(), osd_seen[1].size()));
    end
    if (osd_seen[1].size() > 3 && osd_seen[1][2] != {1'b0, 32'd11, 16'd3, 16'd1}) begin
      fail($sformatf("zone-2 OSD word wrong: %h", osd_seen[1][2]));
    end

    // bad words, truncated packets and an overfull queue
    $display("sideband: bad words and truncated packets");
    send_list.push_back(word(1'b0, 64'h1111, 0));
    send_list.push_back(word(1'b1, {4'd7, 60'd0}, 0));
    send_list.push_back(word(1'b1, {4'd3, 1'b0, 16'd9, 4'd0, 39'd0}, 0));
    repl_auto = 1'b0;
    send_replace(0, 16'd200, 4, 9);
    repeat (2) send_list.pop_back();
    config_write(12'h103, 48'h9);
    wait_sent(400);
    if (repl_count[0] != 0 || repl_stored[0] != 0) begin
      fail("truncated replacement left in queue");
    end
    if (key[0] != 4'h9) begin
      fail("header after a truncated packet lost");
    end
    repl_auto = 1'b1;
    send_replace(0, 16'd201, 2, 1);
    send_replace(0, 16'd202, 5, 2);
    wait_sent(400);
    read_expect(12'h3F0, 48'd4);
    config_write(12'h3F0, 48'd0);
    read_expect(12'h3F0, 48'd0);
    repl_auto = 1'b1;
    wait_core(100);
    credits[0] += 3;
    check_credits_home("bad words");

    // frame and copy words, never interleaved
    $display("sideband: FRAME and COPY words");
    for (int packet = 0; packet < 6; packet++) begin
      for (int link = 0; link < 2; link++) begin
        copy_source[link].push_back({1'b1, 4'd11, 1'(link), 4'd3, 16'(packet), 12'(1 + packet), 27'd0});
        for (int index = 0; index <= packet; index++) begin
          copy_source[link].push_back({1'b0, 32'(link), 16'(packet), 16'(index)});
        end
      end
    end
    @(posedge clk_core);
    frame_valid[0] <= 1'b1;
    frame_number[0] <= 4'd5;
    frame_valid[1] <= 1'b1;
    frame_number[1] <= 4'd9;
    @(posedge clk_core);
    frame_valid[0] <= 1'b0;
    frame_valid[1] <= 1'b0;
    wait_core(600);
    if (frame_list.size() != 2 || frame_list[0] != 5'd5 || frame_list[1] != {1'b1, 4'd9}) begin
      fail("FRAME words wrong");
    end
    if (copy_words_seen != 2 * (6 + 21) || copy_remaining != 0) begin
      fail($sformatf("COPY words seen %0d", copy_words_seen));
    end
    read_expect(12'h385, 48'd1);
    read_expect(12'h38D, 48'd1);

    // counters, clear on write, saturation
    $display("sideband: counters");
    @(posedge clk_core);
    lane_code_violation[7:6] <= 2'b11;
    lane_single[5] <= 1'b1;
    repeat (5) @(posedge clk_core);
    lane_code_violation[7:6] <= 2'b00;
    lane_single[5] <= 1'b0;
    link_unlock[1] <= 1'b1;
    @(posedge clk_core);
    link_unlock[1] <= 1'b0;
    wait_core(10);
    read_expect(12'h318, 48'd10);
    read_expect(12'h329, 48'd5);
    read_expect(12'h388, 48'd1);
    read_expect(12'h380, 48'd0);
    config_write(12'h318, 48'd0);
    wait_sent(200);
    read_expect(12'h318, 48'd0);

    // count an event in the clearing cycle after the clear
    @(posedge clk_core);
    lane_single[5] <= 1'b1;
    config_write(12'h329, 48'd0);
    // the loop ends at the clearing edge, where the clear is sampled
    while (!u_counters.lane_clear[5][1]) @(posedge clk_core);
    #1;
    if (u_counters.g_lane[5].g_kind[1].u_counter.value != 16'd1) begin
      fail($sformatf("event in clearing cycle gave %0d", u_counters.g_lane[5].g_kind[1].u_counter.value));
    end
    @(posedge clk_core);
    lane_single[5] <= 1'b0;
    wait_core(10);

    lane_code_violation[1:0] <= 2'b11;
    repeat (33000) @(posedge clk_core);
    lane_code_violation[1:0] <= 2'b00;
    wait_core(10);
    read_expect(12'h300, 48'hFFFF);
    read_expect(12'h340, 48'h0);
    read_expect(12'h307, 48'h0);
    read_expect(12'h386, 48'h0);
    check_credits_home("counters");

    // overflow a queue by sending past the credits; the core reset below restores them
    $display("sideband: queue overflow");
    repl_auto = 1'b0;
    credit_check = 1'b0;
    send_replace(0, 16'd700, 8, 1);
    send_replace(0, 16'd701, 8, 2);
    wait_sent(400);
    if (repl_count[0] != 9 || repl_stored[0] != 9) begin
      fail($sformatf("overflow left %0d whole and %0d stored words", repl_count[0], repl_stored[0]));
    end
    read_expect(12'h3F0, 48'd2);
    repl_auto = 1'b1;
    wait_core(100);

    // core reset alone in mid-traffic
    $display("sideband: core reset alone in mid-traffic");
    for (int packet = 0; packet < 40; packet++) begin
      send_replace(packet % 2, 16'(300 + packet), 1 + packet % 8, packet);
      config_write(12'h103, 48'(packet % 16));
    end
    for (int packet = 0; packet < 4; packet++) begin
      copy_source[0].push_back({1'b1, 4'd11, 1'b0, 4'd3, 16'(packet), 12'd5, 27'd0});
      for (int index = 0; index < 5; index++) begin
        copy_source[0].push_back({1'b0, 32'd0, 16'(packet), 16'(index)});
      end
    end
    repeat (23) @(posedge clk_sb);
    #317;
    restarts_before = restarts;
    rst_core_n = 1'b0;
    @(posedge clk_sb);
    #1;
    expect_restart = 1'b1;
    if (sb_out_valid !== 1'b0 || sb_in_ready !== 1'b0) begin
      fail("handshake open after the first sideband edge of a core reset");
    end
    repeat (6) @(posedge clk_core);
    if (key[0] != 4'd0 || repl_count[0] != 0 || config_count != 0) begin
      fail("core reset left registers or queues");
    end
    copy_source[0].delete();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_restart(restarts_before, "core reset");
    credit_check = 1'b1;
    if (credits[0] != 8 || credits[1] != 16 || credits[2] != 16 || credits[3] != 8 || credits[4] != 8) begin
      fail("RESTART after core reset does not give empty queues");
    end
    wait_sent(20000);
    if (first_transfer_cycle != restart_cycle + 1) begin
      fail($sformatf("first sb_in transfer %0d cycles after RESTART", first_transfer_cycle - restart_cycle));
    end
    check_credits_home("core reset");
    read_expect(12'h103, 48'd7);

    // sideband reset alone in mid-traffic: queues keep whole packets, partial ones are dropped
    $display("sideband: sideband reset alone in mid-traffic");
    repl_auto = 1'b0;
    osd_auto = 1'b0;
    for (int packet = 0; packet < 3; packet++) begin
      send_replace(1, 16'(500 + packet), 4, packet);
    end
    send_osd(0, 1, 2, 3, 7);
    repeat (14) @(posedge clk_sb);
    #517;
    restarts_before = restarts;
    good_words = int'(repl_count[1]);
    $display("sideband: reset with %0d whole and %0d stored replacement words, %0d stored OSD words",
             repl_count[1], repl_stored[1], osd_stored[0]);
    rst_sb_n = 1'b0;
    @(posedge clk_sb);
    #1;
    expect_restart = 1'b1;
    if (sb_out_valid !== 1'b0 || sb_in_ready !== 1'b0) begin
      fail("handshake open after the first sideband edge of a sideband reset");
    end
    repeat (3) @(posedge clk_sb);
    @(negedge clk_sb);
    rst_sb_n = 1'b1;
    wait_restart(restarts_before, "sideband reset");
    if (repl_count[1] != repl_stored[1] || osd_count[0] != osd_stored[0]) begin
      fail("partial packet left after sideband reset");
    end
    if (repl_count[1] % 5 != 0 || int'(repl_count[1]) < good_words) begin
      fail($sformatf("replacement queue holds %0d words after sideband reset", repl_count[1]));
    end
    if (credits[2] != 16 - int'(repl_count[1]) || credits[3] != 8 - int'(osd_count[0])) begin
      fail($sformatf("RESTART values %0d %0d for %0d %0d stored", credits[2], credits[3], repl_count[1], osd_count[0]));
    end
    if (key[0] != 4'd7) begin
      fail("sideband reset cleared a register");
    end
    repl_auto = 1'b1;
    osd_auto = 1'b1;
    send_replace(1, 16'd510, 3, 1);
    send_replace(1, 16'd511, 8, 2);
    send_osd(0, 2, 3, 4, 5);
    wait_sent(20000);
    check_credits_home("sideband reset");

    // sideband reset while the links pop, before the RESTART word is built
    $display("sideband: sideband reset while the links pop");
    repl_auto = 1'b0;
    for (int packet = 0; packet < 3; packet++) begin
      send_replace(0, 16'(600 + packet), 4, packet);
    end
    wait_sent(2000);
    for (int packet = 0; packet < 8; packet++) begin
      for (int link = 0; link < 2; link++) begin
        copy_source[link].push_back({1'b1, 4'd11, 1'(link), 4'd3, 16'(packet), 12'd12, 27'd0});
        for (int index = 0; index < 12; index++) begin
          copy_source[link].push_back({1'b0, 32'(link), 16'(packet), 16'(index)});
        end
      end
    end
    while (!(copy_remaining > 4 && !copy_header[59])) @(posedge clk_sb);
    restarts_before = restarts;
    #517;
    rst_sb_n = 1'b0;
    @(posedge clk_sb);
    #1;
    expect_restart = 1'b1;
    repl_auto = 1'b1;
    repeat (3) @(posedge clk_sb);
    @(negedge clk_sb);
    rst_sb_n = 1'b1;
    wait_restart(restarts_before, "sideband reset while popping");
    check_credits_home("sideband reset while popping");
    wait_core(2000);
    if (copy_source[0].size() != 0 || copy_source[1].size() != 0) begin
      fail("copy streams stuck after a sideband reset");
    end

    // both resets overlapping
    $display("sideband: overlapping resets");
    for (int packet = 0; packet < 20; packet++) begin
      send_osd(packet % 2, packet, packet, packet, 1 + packet % 7);
    end
    repeat (9) @(posedge clk_sb);
    #211;
    restarts_before = restarts;
    rst_sb_n = 1'b0;
    @(posedge clk_sb);
    #1;
    expect_restart = 1'b1;
    #3001;
    rst_core_n = 1'b0;
    #5003;
    rst_sb_n = 1'b1;
    #2999;
    rst_core_n = 1'b1;
    wait_restart(restarts_before, "overlapping resets");
    wait_sent(20000);
    check_credits_home("overlapping resets");

    $display("sideband: %0d words sent, %0d RESTART, %0d CREDIT", sent_words, restarts, credit_words);
    if (errors == 0) begin
      $display("sideband: PASS");
    end else begin
      $display("sideband: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("sideband: FAIL (watchdog)");
    $finish;
  end

endmodule
