// OSD index matching

module osd_match (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [5:0]   unit_eligible,
  input  logic [89:0]  unit_pixel,
  input  logic [11:0]  unit_line,
  input  logic [3:0]   unit_frame,
  input  logic         upcoming_pairs,
  input  logic         packet_valid,
  input  logic [11:0]  packet_line,
  input  logic [14:0]  packet_pixel,
  input  logic [3:0]   frame_number,
  input  logic         overlay_enable,
  input  logic [13:0]  window_x1,

  input  logic [64:0]  osd_word0,
  input  logic [64:0]  osd_word1,
  input  logic [3:0]   osd_count,
  output logic [1:0]   osd_pop,

  output logic [5:0]   unit_indexed,
  output logic [23:0]  unit_index,
  output logic         osd_late
);

  // Keep each pixel position twice, for units of one and of two pixels,
  // because index words are taken from the queue before the video packet
  // that sets the step has arrived. A third copy holds the position in the
  // step of the units coming next, so that the compares need no select.

  // Hold the current and the next index word in two banks and swap their
  // roles by a pointer, so that taking the next word moves no data late in
  // the cycle. The pointer is kept in a copy for each quarter of each word
  // to spread its load.
  logic [3:0]  current_bank;
  logic [3:0]  next_bank;
  logic [63:0] bank [2];

  // current index word, its last current_left indices unused
  logic        current_valid;
  logic [63:0] current_word;
  logic [4:0]  current_left;
  logic [3:0]  current_frame;
  logic [11:0] current_line;
  logic [14:0] current_single;
  logic [14:0] current_double;
  logic [14:0] current_pixel;

  // position of the next index word to be taken from the queue
  logic        run_valid;
  logic [3:0]  run_frame;
  logic [11:0] run_line;
  logic [14:0] run_single;
  logic [14:0] run_double;

  logic [14:0] pixel [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      pixel[j] = unit_pixel[15*j +: 15];
    end
  end

  // next index word, taken from the queue a cycle ahead of its use
  logic        next_valid;
  logic [63:0] next_word;
  logic [3:0]  next_frame;
  logic [11:0] next_line;
  logic [14:0] next_single;
  logic [14:0] next_double;
  logic [14:0] next_pixel;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      current_word[16*q +: 16] = bank[current_bank[q]][16*q +: 16];
      next_word[16*q +: 16] = bank[next_bank[q]][16*q +: 16];
    end
  end

  // Fill the next word from the queue while it is empty. The queue is read
  // here only, so that its pop and the matching below stay apart.
  logic        fill;
  logic        load_run;

  always_comb begin
    fill = 1'b0;
    load_run = 1'b0;
    osd_pop = 2'd0;
    if (osd_count != 4'd0) begin
      if (!osd_word0[64]) begin
        osd_pop = 2'd1;
        fill = !next_valid && run_valid;
        if (next_valid && run_valid) begin
          osd_pop = 2'd0;
        end
      end else if (!next_valid && osd_count >= 4'd2 && !osd_word1[64]) begin
        osd_pop = 2'd2;
        fill = 1'b1;
      end else begin
        osd_pop = 2'd1;
        load_run = 1'b1;
      end
    end
  end

  // Take the word behind a run header at the head, or else the head word
  // at the run position. The next word registers follow the queue while
  // they are empty, so that only their valid bit waits for the fill.
  logic        from_header;
  logic [63:0] fill_word;
  logic [3:0]  fill_frame;
  logic [11:0] fill_line;
  logic [14:0] fill_single;
  logic [14:0] fill_double;
  logic [14:0] header_pixel;
  logic [14:0] run_single_after;
  logic [14:0] run_double_after;

  always_comb begin
    from_header = osd_word0[64];
    header_pixel = {1'b0, osd_word0[42:29]};
    fill_word = from_header ? osd_word1[63:0] : osd_word0[63:0];
    fill_frame = from_header ? osd_word0[58:55] : run_frame;
    fill_line = from_header ? osd_word0[54:43] : run_line;
    fill_single = from_header ? header_pixel : run_single;
    fill_double = from_header ? header_pixel : run_double;
    run_single_after = from_header ? header_pixel + 15'd16 : run_single + 15'd16;
    run_double_after = from_header ? header_pixel + 15'd32 : run_double + 15'd32;
  end

  // Remember the last eligible unit or video header, so that words behind
  // it are dropped between lines rather than one a cycle once the window
  // of the next line has started
  logic        recent_valid;
  logic [3:0]  recent_frame;
  logic [11:0] recent_line;
  logic [14:0] recent_pixel;
  logic [14:0] last_pixel;

  always_comb begin
    last_pixel = recent_pixel;
    for (int j = 0; j < 6; j++) begin
      if (unit_eligible[j]) begin
        last_pixel = pixel[j];
      end
    end
  end

  // Compare each unit with the next unused index, so that the first
  // eligible unit only selects a result
  logic [5:0]  first_unit;
  logic [5:0]  at_current;
  logic [5:0]  behind_unit;
  logic [5:0]  at_next;
  logic        same_next;

  always_comb begin
    logic [5:0] earlier;
    earlier = 6'd0;
    same_next = next_valid && next_frame == unit_frame && next_line == unit_line;
    for (int j = 0; j < 6; j++) begin
      first_unit[j] = unit_eligible[j] && earlier == 6'd0;
      earlier[j] = unit_eligible[j];
      at_current[j] = pixel[j] == current_pixel;
      behind_unit[j] = current_pixel < pixel[j];
      at_next[j] = same_next && unit_eligible[j] && pixel[j] == next_pixel;
    end
  end

  // Find words whose next index lies past the window's right edge in this
  // frame. No unit can use them, so they are dropped as late, and the words
  // a run has left past the edge go while the line is still passing. The
  // current word's flag is registered to keep the compare off the late
  // select. A word that moves on only moves further past the edge, so the
  // flag holds until the word is replaced.
  logic       current_beyond;
  logic       beyond_now;
  logic       beyond_next;
  logic       beyond_current;

  always_comb begin
    beyond_now = overlay_enable && current_valid && current_frame == frame_number
                 && current_pixel > {1'b0, window_x1};
    beyond_next = overlay_enable && next_valid && next_frame == frame_number
                  && next_pixel > {1'b0, window_x1};
    beyond_current = current_valid && current_beyond;
  end

  // Find a late index word against the first eligible unit, or else the last one seen
  logic       late;
  logic       same_place;

  always_comb begin
    logic [3:0]  frame_behind;
    logic [11:0] line;
    logic        seen;
    logic        pixel_behind;
    seen = unit_eligible != 6'd0;
    line = seen ? unit_line : recent_line;
    frame_behind = (seen ? unit_frame : recent_frame) - current_frame;
    same_place = frame_behind == 4'd0 && current_line == unit_line;
    pixel_behind = seen ? (first_unit & behind_unit) != 6'd0 : current_pixel < recent_pixel;
    late = current_valid && (seen || recent_valid)
           && ((frame_behind >= 4'd1 && frame_behind <= 4'd8)
               || (frame_behind == 4'd0 && current_line < line)
               || (frame_behind == 4'd0 && current_line == line && pixel_behind));
    late = late || beyond_current;
  end

  // Prepare the outcome of a match at each unit from the registers alone.
  // The current word keeps its used indices, so the window below is where
  // its next unused index stands.
  logic [63:0] current_window;
  logic [5:0]  use_from [6];
  logic [5:0]  last_from [6];
  logic [5:0]  ended_before [6];
  logic [2:0]  count_from [6];
  logic [2:0]  count_next_from [6];

  assign current_window = current_word << (7'd64 - {current_left, 2'd0});

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      logic       ended;
      ended = 1'b0;
      count_from[i] = 3'd0;
      count_next_from[i] = 3'd0;
      for (int j = 0; j < 6; j++) begin
        use_from[i][j] = j >= i && unit_eligible[j] && 5'(j - i) < current_left;
        last_from[i][j] = use_from[i][j] && 5'(j - i + 1) == current_left;
        ended_before[i][j] = ended;
        ended = ended || last_from[i][j];
        count_from[i] = count_from[i] + {2'd0, use_from[i][j]};
        count_next_from[i] = count_next_from[i] + {2'd0, j >= i && unit_eligible[j]};
      end
    end
  end

  // Give indices of the current word to the units from the matching one on.
  // A late word never matches, because every eligible unit lies at or after
  // the first one in the same line.
  logic [5:0]  match_current;
  logic [5:0]  use_current;
  logic [5:0]  last_current;
  logic [23:0] index_current;
  logic [2:0]  used_current;
  logic        current_ends;

  always_comb begin
    use_current = 6'd0;
    last_current = 6'd0;
    index_current = '0;
    used_current = 3'd0;
    for (int i = 0; i < 6; i++) begin
      match_current[i] = current_valid && same_place && unit_eligible[i] && at_current[i];
      if (match_current[i]) begin
        use_current = use_current | use_from[i];
        last_current = last_current | last_from[i];
        used_current = used_current | count_from[i];
      end
    end
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i <= j; i++) begin
        if (match_current[i]) begin
          index_current[4*j +: 4] = index_current[4*j +: 4] | current_window[60 - 4*(j - i) +: 4];
        end
      end
    end
    current_ends = last_current != 6'd0;
  end

  // Give indices of the next word to units after the current word, once
  // for a current word that is gone or late and once for one that is kept.
  // Late comes last in the cycle, so it only selects between the two.
  logic        skip_current;
  logic [5:0]  use_skipped;
  logic [23:0] index_skipped;
  logic [2:0]  used_skipped;
  logic [5:0]  use_after;
  logic [23:0] index_after;
  logic [2:0]  used_after;

  assign skip_current = !current_valid || late;

  always_comb begin
    logic [5:0] match_after;
    use_skipped = 6'd0;
    index_skipped = '0;
    used_skipped = 3'd0;
    use_after = 6'd0;
    index_after = '0;
    used_after = 3'd0;
    for (int k = 0; k < 6; k++) begin
      logic ended;
      ended = 1'b0;
      for (int i = 0; i < 6; i++) begin
        ended = ended || (match_current[i] && ended_before[i][k]);
      end
      match_after[k] = at_next[k] && ended;
      if (at_next[k]) begin
        used_skipped = used_skipped | count_next_from[k];
      end
      if (match_after[k]) begin
        used_after = used_after | count_next_from[k];
      end
    end
    for (int j = 0; j < 6; j++) begin
      for (int k = 0; k <= j; k++) begin
        if (at_next[k] && unit_eligible[j]) begin
          use_skipped[j] = 1'b1;
          index_skipped[4*j +: 4] = index_skipped[4*j +: 4] | next_word[60 - 4*(j - k) +: 4];
        end
        if (match_after[k] && unit_eligible[j]) begin
          use_after[j] = 1'b1;
          index_after[4*j +: 4] = index_after[4*j +: 4] | next_word[60 - 4*(j - k) +: 4];
        end
      end
    end
  end

  // Pick the indices of a kept word
  logic [23:0] index_kept;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      index_kept[4*j +: 4] = use_current[j] ? index_current[4*j +: 4] : index_after[4*j +: 4];
    end
  end

  // Prepare the current word for both outcomes. A kept word moves on, or
  // hands over to the next word where it ends in this cycle.
  logic        kept_valid;
  logic [4:0]  kept_left;
  logic [14:0] kept_single;
  logic [14:0] kept_double;
  logic [14:0] kept_pixel;
  logic        skipped_valid;
  logic [4:0]  skipped_left;
  logic [14:0] skipped_single;
  logic [14:0] skipped_double;
  logic [14:0] skipped_pixel;

  always_comb begin
    logic [14:0] advanced_single;
    logic [14:0] advanced_double;
    logic [14:0] after_single;
    logic [14:0] after_double;
    advanced_single = current_single + {12'd0, used_current};
    advanced_double = current_double + {11'd0, used_current, 1'b0};
    after_single = next_single + {12'd0, used_after};
    after_double = next_double + {11'd0, used_after, 1'b0};
    skipped_single = next_single + {12'd0, used_skipped};
    skipped_double = next_double + {11'd0, used_skipped, 1'b0};

    kept_valid = 1'b1;
    kept_left = current_left - {2'd0, used_current};
    kept_single = advanced_single;
    kept_double = advanced_double;
    if (current_ends && next_valid) begin
      kept_left = 5'd16 - {2'd0, used_after};
      kept_single = after_single;
      kept_double = after_double;
    end else if (current_ends) begin
      kept_valid = 1'b0;
      kept_left = current_left;
      kept_single = current_single;
      kept_double = current_double;
    end
    kept_pixel = upcoming_pairs ? kept_double : kept_single;

    skipped_valid = 1'b1;
    skipped_left = 5'd16 - {2'd0, used_skipped};
    if (!next_valid) begin
      skipped_valid = 1'b0;
      skipped_left = current_left;
      skipped_single = current_single;
      skipped_double = current_double;
    end
    skipped_pixel = upcoming_pairs ? skipped_double : skipped_single;
  end

  // The next word is taken when the current one is gone, late or ends here,
  // and dropped when it lies past the window and nothing else is dropped
  logic take_next;
  logic drop_next;

  assign take_next = next_valid && (skip_current || current_ends);
  assign drop_next = beyond_next && !skip_current && !current_ends;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      current_bank <= 4'b0000;
      next_bank <= 4'b1111;
      bank[0] <= '0;
      bank[1] <= '0;
      current_valid <= 1'b0;
      current_left <= 5'd0;
      current_frame <= 4'd0;
      current_line <= 12'd0;
      current_single <= 15'd0;
      current_double <= 15'd0;
      current_pixel <= 15'd0;
      run_valid <= 1'b0;
      run_frame <= 4'd0;
      run_line <= 12'd0;
      run_single <= 15'd0;
      run_double <= 15'd0;
      next_valid <= 1'b0;
      next_frame <= 4'd0;
      next_line <= 12'd0;
      next_single <= 15'd0;
      next_double <= 15'd0;
      next_pixel <= 15'd0;
      unit_indexed <= 6'd0;
      unit_index <= '0;
      osd_late <= 1'b0;
      current_beyond <= 1'b0;
      recent_valid <= 1'b0;
      recent_frame <= 4'd0;
      recent_line <= 12'd0;
      recent_pixel <= 15'd0;
    end else begin
      osd_late <= late || drop_next;
      current_beyond <= take_next ? beyond_next : beyond_now;
      if (unit_eligible != 6'd0) begin
        recent_valid <= 1'b1;
        recent_frame <= unit_frame;
        recent_line <= unit_line;
        recent_pixel <= last_pixel;
      end else if (packet_valid) begin
        recent_valid <= 1'b1;
        recent_frame <= frame_number;
        recent_line <= packet_line;
        recent_pixel <= packet_pixel;
      end

      // Move the current word on
      if (take_next) begin
        current_bank <= next_bank;
        next_bank <= current_bank;
        current_frame <= next_frame;
        current_line <= next_line;
      end
      if (skip_current) begin
        current_valid <= skipped_valid;
        current_left <= skipped_left;
        current_single <= skipped_single;
        current_double <= skipped_double;
        current_pixel <= skipped_pixel;
        unit_indexed <= use_skipped;
        unit_index <= index_skipped;
      end else begin
        current_valid <= kept_valid;
        current_left <= kept_left;
        current_single <= kept_single;
        current_double <= kept_double;
        current_pixel <= kept_pixel;
        unit_indexed <= use_current | use_after;
        unit_index <= index_kept;
      end

      // Refill the next word and move the run position on by one word
      if (!next_valid) begin
        bank[next_bank[0]] <= fill_word;
        next_frame <= fill_frame;
        next_line <= fill_line;
        next_single <= fill_single;
        next_double <= fill_double;
        next_pixel <= upcoming_pairs ? fill_double : fill_single;
      end else begin
        next_pixel <= upcoming_pairs ? next_double : next_single;
      end
      if (fill) begin
        next_valid <= 1'b1;
        run_valid <= 1'b1;
        run_frame <= fill_frame;
        run_line <= fill_line;
        run_single <= run_single_after;
        run_double <= run_double_after;
      end else if (take_next || drop_next) begin
        next_valid <= 1'b0;
      end
      if (load_run) begin
        run_valid <= 1'b1;
        run_frame <= osd_word0[58:55];
        run_line <= osd_word0[54:43];
        run_single <= {1'b0, osd_word0[42:29]};
        run_double <= {1'b0, osd_word0[42:29]};
      end
    end
  end

endmodule
