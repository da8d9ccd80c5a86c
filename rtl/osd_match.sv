// OSD index matching

module osd_match (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [5:0]   unit_eligible,
  input  logic [89:0]  unit_pixel,
  input  logic [11:0]  unit_line,
  input  logic [3:0]   unit_frame,
  input  logic         unit_pairs,
  input  logic [3:0]   key,
  input  logic         packet_valid,
  input  logic [11:0]  packet_line,
  input  logic [14:0]  packet_pixel,
  input  logic [3:0]   frame_number,

  input  logic [64:0]  osd_word0,
  input  logic [64:0]  osd_word1,
  input  logic [3:0]   osd_count,
  output logic [1:0]   osd_pop,

  output logic [5:0]   unit_replace,
  output logic [23:0]  unit_index,
  output logic         osd_late
);

  // Keep each pixel position twice, for units of one and of two pixels,
  // because index words are taken from the queue before the video packet
  // that sets the step has arrived.

  // current index word, its unused indices left-aligned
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
    current_pixel = unit_pairs ? current_double : current_single;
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

  assign next_pixel = unit_pairs ? next_double : next_single;

  // Fill the next word from the queue while it is empty. The queue is read
  // here only, so that its pop and the matching below stay apart.
  logic        fill;
  logic [63:0] fill_word;
  logic [3:0]  fill_frame;
  logic [11:0] fill_line;
  logic [14:0] fill_single;
  logic [14:0] fill_double;
  logic        load_run;

  always_comb begin
    fill = 1'b0;
    fill_word = osd_word0[63:0];
    fill_frame = run_frame;
    fill_line = run_line;
    fill_single = run_single;
    fill_double = run_double;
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
        fill_word = osd_word1[63:0];
        fill_frame = osd_word0[58:55];
        fill_line = osd_word0[54:43];
        fill_single = {1'b0, osd_word0[42:29]};
        fill_double = {1'b0, osd_word0[42:29]};
      end else begin
        osd_pop = 2'd1;
        load_run = 1'b1;
      end
    end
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

  // Compare the first eligible unit, or else the last one seen, with the next unused index
  logic       late;
  logic       same_place;

  always_comb begin
    logic [3:0]  frame_behind;
    logic [11:0] line;
    logic [14:0] first_pixel;
    logic        seen;
    seen = unit_eligible != 6'd0;
    line = seen ? unit_line : recent_line;
    frame_behind = (seen ? unit_frame : recent_frame) - current_frame;
    same_place = frame_behind == 4'd0 && current_line == unit_line;
    first_pixel = recent_pixel;
    for (int j = 5; j >= 0; j--) begin
      if (unit_eligible[j]) begin
        first_pixel = pixel[j];
      end
    end
    late = current_valid && (seen || recent_valid)
           && ((frame_behind >= 4'd1 && frame_behind <= 4'd8)
               || (frame_behind == 4'd0 && current_line < line)
               || (frame_behind == 4'd0 && current_line == line && current_pixel < first_pixel));
  end

  // Give indices of the current word to matching units
  logic [5:0]  use_current;
  logic [5:0]  last_current;
  logic [23:0] index_current;
  logic [2:0]  used_current;
  logic        current_done;

  always_comb begin
    logic [5:0] match;
    use_current = 6'd0;
    last_current = 6'd0;
    index_current = '0;
    used_current = 3'd0;
    for (int j = 0; j < 6; j++) begin
      match[j] = current_valid && !late && same_place && unit_eligible[j] && pixel[j] == current_pixel;
    end
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i <= j; i++) begin
        if (match[i] && unit_eligible[j] && 5'(j - i) < current_left) begin
          use_current[j] = 1'b1;
          index_current[4*j +: 4] = current_word[60 - 4*(j - i) +: 4];
          last_current[j] = 5'(j - i + 1) == current_left;
        end
      end
      used_current = used_current + {2'd0, use_current[j]};
    end
    current_done = !current_valid || late || |last_current;
  end

  // Give indices of the next word to units after the current word
  logic [5:0]  use_next;
  logic [23:0] index_next;
  logic [2:0]  used_next;
  logic        take_next;

  always_comb begin
    logic [5:0] match;
    logic       permit;
    permit = !current_valid || late;
    use_next = 6'd0;
    index_next = '0;
    used_next = 3'd0;
    for (int j = 0; j < 6; j++) begin
      match[j] = next_valid && permit && unit_eligible[j] && next_frame == unit_frame
                 && next_line == unit_line && pixel[j] == next_pixel;
      permit = permit || last_current[j];
    end
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i <= j; i++) begin
        if (match[i] && unit_eligible[j]) begin
          use_next[j] = 1'b1;
          index_next[4*j +: 4] = next_word[60 - 4*(j - i) +: 4];
        end
      end
      used_next = used_next + {2'd0, use_next[j]};
    end
    take_next = current_done && next_valid;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      current_valid <= 1'b0;
      current_word <= '0;
      current_left <= 5'd0;
      current_frame <= 4'd0;
      current_line <= 12'd0;
      current_single <= 15'd0;
      current_double <= 15'd0;
      run_valid <= 1'b0;
      run_frame <= 4'd0;
      run_line <= 12'd0;
      run_single <= 15'd0;
      run_double <= 15'd0;
      next_valid <= 1'b0;
      next_word <= '0;
      next_frame <= 4'd0;
      next_line <= 12'd0;
      next_single <= 15'd0;
      next_double <= 15'd0;
      unit_replace <= 6'd0;
      unit_index <= '0;
      osd_late <= 1'b0;
      recent_valid <= 1'b0;
      recent_frame <= 4'd0;
      recent_line <= 12'd0;
      recent_pixel <= 15'd0;
    end else begin
      osd_late <= late;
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
      if (take_next) begin
        current_valid <= 1'b1;
        current_word <= next_word << (4 * used_next);
        current_left <= 5'd16 - {2'd0, used_next};
        current_frame <= next_frame;
        current_line <= next_line;
        current_single <= next_single + {12'd0, used_next};
        current_double <= next_double + {11'd0, used_next, 1'b0};
      end else if (current_done) begin
        current_valid <= 1'b0;
      end else begin
        current_word <= current_word << (4 * used_current);
        current_left <= current_left - {2'd0, used_current};
        current_single <= current_single + {12'd0, used_current};
        current_double <= current_double + {11'd0, used_current, 1'b0};
      end

      // Refill the next word and move the run position on by one word
      if (fill) begin
        next_valid <= 1'b1;
        next_word <= fill_word;
        next_frame <= fill_frame;
        next_line <= fill_line;
        next_single <= fill_single;
        next_double <= fill_double;
        run_valid <= 1'b1;
        run_frame <= fill_frame;
        run_line <= fill_line;
        run_single <= fill_single + 15'd16;
        run_double <= fill_double + 15'd32;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
      if (load_run) begin
        run_valid <= 1'b1;
        run_frame <= osd_word0[58:55];
        run_line <= osd_word0[54:43];
        run_single <= {1'b0, osd_word0[42:29]};
        run_double <= {1'b0, osd_word0[42:29]};
      end
      for (int j = 0; j < 6; j++) begin
        logic [3:0] index;
        index = use_current[j] ? index_current[4*j +: 4] : index_next[4*j +: 4];
        unit_replace[j] <= (use_current[j] || use_next[j]) && index != key;
        unit_index[4*j +: 4] <= index;
      end
    end
  end

endmodule
