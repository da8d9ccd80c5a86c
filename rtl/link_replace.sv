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
  input  logic [64:0]  repl_word1,
  input  logic [4:0]   repl_count,
  output logic [1:0]   repl_pop,

  output logic [1:0]   audio_valid,
  output logic [127:0] audio_data,
  output logic         repl_used,
  output logic         repl_dropped
);

  localparam logic [3:0] TYPE_AUDIO = 4'd3;

  // replacement header taken off the queue, its words still queued
  logic        held_valid;
  logic [15:0] held_number;
  logic [3:0]  held_length;

  // audio header of slot 1, decided in the next cycle
  logic        waiting;
  logic [15:0] waiting_number;
  logic [11:0] waiting_length;

  logic [3:0]  use_left;
  logic [4:0]  drop_left;
  logic        seen;
  logic [15:0] last_number;

  logic        held_valid_next;
  logic [15:0] held_number_next;
  logic [3:0]  held_length_next;
  logic        waiting_next;
  logic [15:0] waiting_number_next;
  logic [11:0] waiting_length_next;
  logic [3:0]  use_left_next;
  logic [4:0]  drop_left_next;
  logic        seen_next;
  logic [15:0] last_number_next;
  logic        used_next;
  logic        dropped_next;

  // Take the first mark, packet number and length of the two oldest words
  logic [20:0] header0;
  logic [20:0] header1;

  assign header0 = {repl_word0[64], repl_word0[58:39]};
  assign header1 = {repl_word1[64], repl_word1[58:39]};

  // Decide for one audio packet with the held header alone. The whole
  // replacement is queued when the count covers its words.
  function automatic logic [1:0] decision(input logic enable, input logic valid, input logic [15:0] number,
                                          input logic [3:0] length, input logic [15:0] packet,
                                          input logic [11:0] packet_length, input logic [4:0] count);
    logic [15:0] distance;
    distance = packet - number;
    decision = 2'd0;
    if (enable && valid) begin
      if (distance == 16'd0 && {8'd0, length} == packet_length && count >= {1'b0, length}) begin
        decision = 2'd1;
      end else if ((distance != 16'd0 && distance < 16'd32768) || (distance == 16'd0 && {8'd0, length} != packet_length)) begin
        decision = 2'd2;
      end
    end
  endfunction

  always_comb begin
    logic [1:0] taken;
    logic       decided;
    logic [1:0] verdict;
    held_valid_next = held_valid;
    held_number_next = held_number;
    held_length_next = held_length;
    waiting_next = 1'b0;
    waiting_number_next = waiting_number;
    waiting_length_next = waiting_length;
    use_left_next = use_left;
    drop_left_next = drop_left;
    seen_next = seen;
    last_number_next = last_number;
    used_next = 1'b0;
    dropped_next = 1'b0;
    audio_valid = 2'd0;
    audio_data = '0;
    taken = 2'd0;
    decided = 1'b0;

    // Decide for the audio header that waited a cycle
    verdict = decision(replace_enable && drop_left == 5'd0, waiting && held_valid, held_number,
                       held_length, waiting_number, waiting_length, repl_count);
    if (waiting && verdict != 2'd0) begin
      decided = 1'b1;
      held_valid_next = 1'b0;
      used_next = verdict == 2'd1;
      dropped_next = verdict == 2'd2;
      if (verdict == 2'd1) begin
        use_left_next = held_length;
      end else begin
        drop_left_next = {1'b0, held_length};
      end
    end

    for (int s = 0; s < 2; s++) begin
      logic [31:0] fields;
      logic        queued;
      logic [15:0] number;
      logic [3:0]  length;
      logic [4:0]  words;
      fields = stream_data[96 - 64*s +: 32];

      // Take the header from the queue head when none is held yet, as after
      // a replacement that ended in the cycle before
      queued = !held_valid_next && repl_count != 5'd0 && header0[20] && taken == 2'd0;
      number = queued ? header0[19:4] : held_number_next;
      length = queued ? header0[3:0] : held_length_next;
      words = queued ? repl_count - 5'd1 : repl_count;
      if (stream_valid[s] && stream_header[s]) begin

        // Give up what is left of a cut replacement
        drop_left_next = drop_left_next + {1'b0, use_left_next};
        use_left_next = 4'd0;

        // Decide at an audio header in slot 0, or wait a cycle in slot 1
        if (fields[31:28] == TYPE_AUDIO) begin
          seen_next = 1'b1;
          last_number_next = fields[15:0];
          if (s == 1) begin
            waiting_next = 1'b1;
            waiting_number_next = fields[15:0];
            waiting_length_next = fields[27:16];
          end else if (!decided) begin
            verdict = decision(replace_enable && drop_left_next == 5'd0, held_valid_next || queued, number,
                               length, fields[15:0], fields[27:16], words);
            if (verdict != 2'd0) begin
              decided = 1'b1;
              held_valid_next = 1'b0;
              used_next = verdict == 2'd1;
              dropped_next = verdict == 2'd2;
              if (queued) begin
                taken = 2'd1;
              end
              if (verdict == 2'd1) begin
                use_left_next = length;
              end else begin
                drop_left_next = {1'b0, length};
              end
            end
          end
        end

      // Replace the payload columns
      end else if (stream_valid[s] && use_left_next != 4'd0) begin
        audio_valid[s] = 1'b1;
        audio_data[64 - 64*s +: 64] = (taken == 2'd0) ? repl_word0[63:0] : repl_word1[63:0];
        taken = taken + 2'd1;
        use_left_next = use_left_next - 4'd1;
      end
    end

    if (stream_cut) begin
      drop_left_next = drop_left_next + {1'b0, use_left_next};
      use_left_next = 4'd0;
    end

    // Clear dropped words, then take the next header
    for (int b = 0; b < 2; b++) begin
      logic [20:0] head;
      head = (taken == 2'd0) ? header0 : header1;
      if (taken != 2'd2 && 5'(taken) < repl_count && use_left_next == 4'd0) begin
        if (drop_left_next != 5'd0) begin
          drop_left_next = drop_left_next - 5'd1;
          taken = taken + 2'd1;
        end else if (!held_valid_next && head[20]) begin
          held_valid_next = 1'b1;
          held_number_next = head[19:4];
          held_length_next = head[3:0];
          taken = taken + 2'd1;
        end else if (!held_valid_next && !head[20]) begin
          taken = taken + 2'd1;
        end
      end
    end

    // Drop a held replacement whose packet has passed
    if (held_valid && seen && replace_enable && !decided && !waiting_next && drop_left == 5'd0
        && use_left == 4'd0 && 16'(last_number - held_number) < 16'd32768) begin
      dropped_next = 1'b1;
      drop_left_next = {1'b0, held_length};
      held_valid_next = 1'b0;
    end

    repl_pop = taken;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held_valid <= 1'b0;
      held_number <= 16'd0;
      held_length <= 4'd0;
      waiting <= 1'b0;
      waiting_number <= 16'd0;
      waiting_length <= 12'd0;
      use_left <= 4'd0;
      drop_left <= 5'd0;
      seen <= 1'b0;
      last_number <= 16'd0;
      repl_used <= 1'b0;
      repl_dropped <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      held_number <= held_number_next;
      held_length <= held_length_next;
      waiting <= waiting_next;
      waiting_number <= waiting_number_next;
      waiting_length <= waiting_length_next;
      use_left <= use_left_next;
      drop_left <= drop_left_next;
      seen <= seen_next;
      last_number <= last_number_next;
      repl_used <= used_next;
      repl_dropped <= dropped_next;
    end
  end

endmodule
