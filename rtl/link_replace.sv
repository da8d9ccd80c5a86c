// Audio replacement

module link_replace (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [1:0]   stream_valid,
  input  logic [1:0]   stream_header,
  input  logic [127:0] stream_data,
  input  logic         stream_cut,
  input  logic         replace_enable,

  input  logic [64:0]  repl_word0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [64:0]  repl_word1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   repl_count,
  output logic [1:0]   repl_pop,

  output logic [1:0]   audio_valid,
  output logic [127:0] audio_data,
  output logic         repl_used,
  output logic         repl_dropped
);

  localparam logic [3:0] TYPE_AUDIO = 4'd3;
  localparam int         WORDS      = 4;

  // Two replacements loaded from the queue, slot 0 the older. Slot 1 lets a
  // header drop a replacement whose packet was lost and use the next one at
  // once, because its words are already at hand.
  logic              slot_valid [2];
  logic              slot_stale [2];
  logic [15:0]       slot_number [2];
  logic [3:0]        slot_length [2];
  logic [3:0]        slot_loaded [2];
  logic [63:0]       slot_words [2][WORDS];

  // Keep the words of both slots in place and swap the banks by a pointer,
  // so that a late release never moves 512 bits
  logic [63:0]       bank_words [2][WORDS];
  logic              head_bank;

  // replacement in use, always slot 0
  logic              in_use;
  logic [2:0]        use_index;
  logic [2:0]        use_left;

  // audio header of stream slot 1, decided in the next cycle
  logic              waiting;
  logic [15:0]       waiting_number;
  logic [11:0]       waiting_length;

  logic              seen;
  logic [15:0]       last_number;

  // payload words of a replacement dropped before it was whole, still to be
  // popped and discarded
  logic [3:0]        skip_left;

  logic              slot_full [2];
  logic              load_valid;
  logic              load_slot;
  logic              load_header;
  logic [3:0]        load_remaining;
  logic              load_bank;
  logic [3:0]        load_index;

  // Map the banks to the slots
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      slot_words[0][w] = bank_words[head_bank][w];
      slot_words[1][w] = bank_words[!head_bank][w];
    end
  end

  // Find the slot being loaded and its missing words. Pops follow from
  // registers alone, to keep the header decisions out of the queue's loop.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_full[k] = slot_valid[k] && slot_loaded[k] == slot_length[k];
    end
    load_valid = skip_left == 4'd0;
    load_slot = 1'b0;
    if (slot_full[0]) begin
      load_slot = 1'b1;
    end
    if (slot_full[0] && slot_full[1]) begin
      load_valid = 1'b0;
    end
    load_header = !slot_valid[load_slot];
    load_remaining = slot_length[load_slot] - slot_loaded[load_slot];
  end

  // Find the bank that takes payload words from registers alone. Slot 0 is
  // released while slot 1 loads only when whole, so the bank pointer moves
  // with it. Words popped for a slot dropped in the same cycle land in a free
  // bank and are overwritten before use.
  always_comb begin
    logic second;
    second = slot_full[0] || !slot_valid[0];
    load_bank = head_bank ^ second;
    load_index = slot_loaded[second];
  end

  // Pop a header alone, then up to two payload words a cycle. Skipped words
  // go first, and they are always in the queue because it counts whole
  // replacements only.
  always_comb begin
    repl_pop = 2'd0;
    if (skip_left != 4'd0 && repl_count != 5'd0) begin
      if (skip_left == 4'd1 || repl_count == 5'd1) begin
        repl_pop = 2'd1;
      end else begin
        repl_pop = 2'd2;
      end
    end else if (load_valid && repl_count != 5'd0) begin
      if (load_header || load_remaining == 4'd1 || repl_count == 5'd1) begin
        repl_pop = 2'd1;
      end else begin
        repl_pop = 2'd2;
      end
    end
  end

  // Decide for one audio packet: 0 pass, 1 use slot 0, 2 drop slot 0,
  // 3 drop slot 0 and use slot 1. Only whole replacements take part.
  function automatic logic [1:0] decision(input logic [15:0] packet, input logic [11:0] packet_length,
                                          input logic full0, input logic [15:0] number0, input logic [3:0] length0,
                                          input logic full1, input logic [15:0] number1, input logic [3:0] length1);
    logic [15:0] distance0;
    logic        match0;
    logic        match1;
    distance0 = packet - number0;
    match0 = distance0 == 16'd0 && {8'd0, length0} == packet_length && length0 <= 4'(WORDS);
    match1 = number1 == packet && {8'd0, length1} == packet_length && length1 <= 4'(WORDS);
    decision = 2'd0;
    if (full0) begin
      if (match0) begin
        decision = 2'd1;
      end else if (distance0 < 16'd32768) begin
        decision = (full1 && match1) ? 2'd3 : 2'd2;
      end
    end
  endfunction

  // Drop a stale slot from its registered flag. A slot is dropped only in a
  // cycle without an audio header to decide, so the header decision never
  // meets this drop and the counter sees one drop a cycle.
  logic              quiet;
  logic              drop_stale [2];

  always_comb begin
    quiet = replace_enable && !waiting;
    for (int s = 0; s < 2; s++) begin
      if (stream_valid[s] && stream_header[s] && stream_data[124 - 64*s +: 4] == TYPE_AUDIO) begin
        quiet = 1'b0;
      end
    end
    drop_stale[0] = quiet && slot_valid[0] && slot_stale[0] && !in_use;
    drop_stale[1] = quiet && slot_valid[1] && slot_stale[1] && !drop_stale[0];
  end

  logic              in_use_next;
  logic [2:0]        use_index_next;
  logic [2:0]        use_left_next;
  logic              waiting_next;
  logic [15:0]       waiting_number_next;
  logic [11:0]       waiting_length_next;
  logic              seen_next;
  logic [15:0]       last_number_next;
  logic              used_next;
  logic              dropped_next;
  logic              release_slot [2];
  logic              use_slot;
  logic              early_use;
  logic              early_slot;
  logic              header_slot;

  always_comb begin
    logic       decided;
    logic [1:0] verdict;
    in_use_next = in_use;
    use_index_next = use_index;
    use_left_next = use_left;
    use_slot = 1'b0;
    waiting_next = 1'b0;
    waiting_number_next = waiting_number;
    waiting_length_next = waiting_length;
    seen_next = seen;
    last_number_next = last_number;
    used_next = 1'b0;
    dropped_next = 1'b0;
    release_slot[0] = 1'b0;
    release_slot[1] = 1'b0;
    audio_valid = 2'd0;
    early_use = 1'b0;
    early_slot = 1'b0;
    header_slot = 1'b0;
    decided = 1'b0;

    // Decide for the audio header that waited a cycle
    verdict = 2'd0;
    if (waiting && replace_enable) begin
      verdict = decision(waiting_number, waiting_length, slot_full[0] && !in_use, slot_number[0], slot_length[0],
                         slot_full[1], slot_number[1], slot_length[1]);
    end
    if (verdict != 2'd0) begin
      decided = 1'b1;
      used_next = verdict[0];
      dropped_next = verdict[1];
      release_slot[0] = verdict[1];
      if (verdict[0]) begin
        in_use_next = 1'b1;
        use_slot = verdict[1];
        use_index_next = 3'd0;
        use_left_next = 3'(slot_length[use_slot]);
        early_use = 1'b1;
        early_slot = verdict[1];
      end
    end

    for (int s = 0; s < 2; s++) begin
      logic [31:0] fields;
      fields = stream_data[96 - 64*s +: 32];
      if (stream_valid[s] && stream_header[s]) begin

        // Give up what is left of a cut replacement
        if (in_use_next) begin
          release_slot[use_slot] = 1'b1;
          in_use_next = 1'b0;
          use_left_next = 3'd0;
        end

        // Decide at an audio header in slot 0, or wait a cycle in slot 1
        if (fields[31:28] == TYPE_AUDIO) begin
          seen_next = 1'b1;
          last_number_next = fields[15:0];
          if (s == 1) begin
            waiting_next = 1'b1;
            waiting_number_next = fields[15:0];
            waiting_length_next = fields[27:16];
          end else if (!decided && replace_enable) begin
            verdict = decision(fields[15:0], fields[27:16], slot_full[0] && !release_slot[0], slot_number[0],
                               slot_length[0], slot_full[1], slot_number[1], slot_length[1]);
            if (verdict != 2'd0) begin
              decided = 1'b1;
              used_next = verdict[0];
              dropped_next = verdict[1];
              release_slot[0] = verdict[1];
              if (verdict[0]) begin
                in_use_next = 1'b1;
                use_slot = verdict[1];
                use_index_next = 3'd0;
                use_left_next = 3'(slot_length[use_slot]);
                header_slot = verdict[1];
              end
            end
          end
        end

      // Replace the payload columns
      end else if (stream_valid[s] && in_use_next) begin
        audio_valid[s] = 1'b1;
        use_index_next = use_index_next + 3'd1;
        use_left_next = use_left_next - 3'd1;
        if (use_left_next == 3'd0) begin
          release_slot[use_slot] = 1'b1;
          in_use_next = 1'b0;
        end
      end
    end

    // Give up the replacement on a cut
    if (stream_cut && in_use_next) begin
      release_slot[use_slot] = 1'b1;
      in_use_next = 1'b0;
      use_left_next = 3'd0;
    end

    // Drop a stale replacement, whole or still loading
    if (drop_stale[0]) begin
      dropped_next = 1'b1;
      release_slot[0] = 1'b1;
    end else if (drop_stale[1]) begin
      dropped_next = 1'b1;
      release_slot[1] = 1'b1;
    end
  end

  // Skip the words still in the queue of a slot dropped while loading. Only
  // a stale drop releases a slot that is not whole, so the header decision
  // stays out of this count.
  logic [3:0]        skip_left_next;

  always_comb begin
    skip_left_next = 4'd0;
    if (skip_left != 4'd0) begin
      skip_left_next = skip_left - 4'(repl_pop);
    end
    if (load_valid && !load_header && drop_stale[load_slot]) begin
      skip_left_next = load_remaining - 4'(repl_pop);
    end
  end

  // Pick the replacement words. Each stream slot chooses among words at
  // hand, so that a decision at a header in stream slot 0 steers only a
  // two-way select into stream slot 1.
  always_comb begin
    logic [1:0]  index;
    logic [63:0] first_word;
    logic [63:0] second_word;
    index = use_index[1:0];
    first_word = early_use ? slot_words[early_slot][0] : slot_words[0][index];
    if (stream_valid[0] && stream_header[0]) begin
      second_word = slot_words[header_slot][0];
    end else if (audio_valid[0]) begin
      second_word = early_use ? slot_words[early_slot][1] : slot_words[0][index + 2'd1];
    end else begin
      second_word = first_word;
    end
    audio_data[127:64] = audio_valid[0] ? first_word : 64'd0;
    audio_data[63:0] = audio_valid[1] ? second_word : 64'd0;
  end

  // Compare every number a slot can hold next with the last audio header
  // after this cycle, so that the stale flags only follow the slot moves
  logic              behind_stay [2];
  logic              behind_header;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      behind_stay[k] = seen_next && 16'(last_number_next - slot_number[k]) < 16'd32768;
    end
    behind_header = seen_next && 16'(last_number_next - repl_word0[58:43]) < 16'd32768;
  end

  logic              next_valid [2];
  logic              next_stale [2];
  logic [15:0]       next_number [2];
  logic [3:0]        next_length [2];
  logic [3:0]        next_loaded [2];

  // Move the slots up over released ones, then load the popped words
  always_comb begin
    logic target;
    next_valid[1] = slot_valid[1] && !release_slot[1];
    next_stale[1] = behind_stay[1];
    next_number[1] = slot_number[1];
    next_length[1] = slot_length[1];
    next_loaded[1] = slot_loaded[1];
    next_valid[0] = slot_valid[0];
    next_stale[0] = behind_stay[0];
    next_number[0] = slot_number[0];
    next_length[0] = slot_length[0];
    next_loaded[0] = slot_loaded[0];
    target = load_slot;
    if (release_slot[0] || !slot_valid[0]) begin
      next_valid[0] = slot_valid[1] && !release_slot[1];
      next_stale[0] = behind_stay[1];
      next_number[0] = slot_number[1];
      next_length[0] = slot_length[1];
      next_loaded[0] = slot_loaded[1];
      next_valid[1] = 1'b0;
      target = 1'b0;
    end

    // Take a header, or count the payload words
    if (repl_pop != 2'd0 && load_valid && load_header) begin
      next_valid[target] = repl_word0[64];
      next_stale[target] = behind_header;
      next_number[target] = repl_word0[58:43];
      next_length[target] = repl_word0[42:39];
      next_loaded[target] = 4'd0;
    end else if (repl_pop != 2'd0 && load_valid) begin
      next_loaded[target] = load_index + 4'(repl_pop);
    end
  end

  // Store payload words and discard those beyond the fourth
  logic [63:0]       next_words [2][WORDS];

  always_comb begin
    next_words = bank_words;
    if (repl_pop != 2'd0 && load_valid && !load_header) begin
      if (load_index < 4'(WORDS)) begin
        next_words[load_bank][load_index[1:0]] = repl_word0[63:0];
      end
      if (repl_pop == 2'd2 && load_index < 4'(WORDS - 1)) begin
        next_words[load_bank][load_index[1:0] + 2'd1] = repl_word1[63:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int k = 0; k < 2; k++) begin
        slot_valid[k] <= 1'b0;
        slot_stale[k] <= 1'b0;
        slot_number[k] <= 16'd0;
        slot_length[k] <= 4'd0;
        slot_loaded[k] <= 4'd0;
        for (int w = 0; w < WORDS; w++) begin
          bank_words[k][w] <= 64'd0;
        end
      end
      head_bank <= 1'b0;
      skip_left <= 4'd0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        slot_valid[k] <= next_valid[k];
        slot_stale[k] <= next_stale[k];
        slot_number[k] <= next_number[k];
        slot_length[k] <= next_length[k];
        slot_loaded[k] <= next_loaded[k];
        for (int w = 0; w < WORDS; w++) begin
          bank_words[k][w] <= next_words[k][w];
        end
      end
      head_bank <= head_bank ^ (release_slot[0] || !slot_valid[0]);
      skip_left <= skip_left_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_use <= 1'b0;
      use_index <= 3'd0;
      use_left <= 3'd0;
      waiting <= 1'b0;
      waiting_number <= 16'd0;
      waiting_length <= 12'd0;
      seen <= 1'b0;
      last_number <= 16'd0;
      repl_used <= 1'b0;
      repl_dropped <= 1'b0;
    end else begin
      in_use <= in_use_next;
      use_index <= use_index_next;
      use_left <= use_left_next;
      waiting <= waiting_next;
      waiting_number <= waiting_number_next;
      waiting_length <= waiting_length_next;
      seen <= seen_next;
      last_number <= last_number_next;
      repl_used <= used_next;
      repl_dropped <= dropped_next;
    end
  end

endmodule
