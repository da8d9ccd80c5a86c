// Splice decision queue

module splice_queue (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,

  input  logic [1:0]       push_valid,
  input  logic [1:0][3:0]  push_tag,
  input  logic [1:0][1:0]  push_mask,
  input  logic [1:0][15:0] push_data,

  input  logic [1:0]       next_data_character,
  input  logic [1:0][3:0]  next_tag,

  output logic [1:0]       use_decision,
  output logic [1:0][1:0]  use_place,
  output logic [1:0]       dropped,
  output logic [1:0]       missing,
  output logic [3:0][1:0]  window_mask,
  output logic [3:0][15:0] window_data
);

  localparam int DEPTH = 32;

  // Tell whether a decision tag is the character tag, or 1 to 7 behind it.
  function automatic logic tag_equal(input logic [3:0] character, input logic [3:0] decision);
    return character == decision;
  endfunction

  function automatic logic tag_behind(input logic [3:0] character, input logic [3:0] decision);
    logic [3:0] distance;
    distance = character - decision;
    return distance != 4'd0 && !distance[3];
  endfunction

  // Register the pushes at the pins, compared already with the characters
  // they can first meet.
  logic [1:0]      pushed_valid;
  logic [1:0][3:0] pushed_tag;
  logic [1:0][1:0] pushed_mask;
  logic [1:0][15:0] pushed_data;
  logic [1:0][1:0] pushed_equal;
  logic [1:0][1:0] pushed_behind;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pushed_valid  <= 2'b00;
      pushed_tag    <= '0;
      pushed_mask   <= '0;
      pushed_data   <= '0;
      pushed_equal  <= '0;
      pushed_behind <= '0;
    end else begin
      pushed_valid <= push_valid;
      pushed_tag   <= push_tag;
      pushed_mask  <= push_mask;
      pushed_data  <= push_data;
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 2; i++) begin
          pushed_equal[p][i]  <= tag_equal(next_tag[i], push_tag[p]);
          pushed_behind[p][i] <= tag_behind(next_tag[i], push_tag[p]);
        end
      end
    end
  end

  logic [4:0]  head;
  logic [5:0]  count;
  logic [4:0]  tail;
  logic [1:0]  accept;
  logic [1:0]  accepted_count;
  logic [2:0]  pop;

  // accept pushes while there is room
  assign accept[0]      = pushed_valid[0] && count < 6'(DEPTH);
  assign accept[1]      = pushed_valid[1] && accept[0] && count < 6'(DEPTH - 1);
  assign accepted_count = {1'b0, accept[0]} + {1'b0, accept[1]};
  assign tail           = head + count[4:0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head  <= 5'd0;
      count <= 6'd0;
    end else begin
      head  <= head + {2'b00, pop};
      count <= count - {3'b000, pop} + {4'b0000, accepted_count};
    end
  end

  logic [DEPTH-1:0][3:0]  stored_tag;
  logic [DEPTH-1:0][1:0]  stored_mask;
  logic [DEPTH-1:0][15:0] stored_data;

  // Open the entry clocks in the cycles after a reset edge rather than from
  // the reset pin, which arrives late in the cycle. The reset from the
  // synchronizer lasts at least two edges, so the second one clears them.
  logic reset_pending;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_pending <= 1'b1;
    end else begin
      reset_pending <= 1'b0;
    end
  end

  // write each entry on its own gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        first_hit;
    logic        second_hit;
    logic        entry_clock;
    logic [3:0]  tag_q;
    logic [1:0]  mask_q;
    logic [15:0] data_q;

    assign first_hit  = accept[0] && tail == 5'(entry);
    assign second_hit = accept[1] && tail + 5'd1 == 5'(entry);

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (first_hit | second_hit | reset_pending),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_core_n) begin
        tag_q  <= 4'd0;
        mask_q <= 2'd0;
        data_q <= 16'h0000;
      end else if (second_hit) begin
        tag_q  <= pushed_tag[1];
        mask_q <= pushed_mask[1];
        data_q <= pushed_data[1];
      end else begin
        tag_q  <= pushed_tag[0];
        mask_q <= pushed_mask[0];
        data_q <= pushed_data[0];
      end
    end

    assign stored_tag[entry]  = tag_q;
    assign stored_mask[entry] = mask_q;
    assign stored_data[entry] = data_q;
  end

  // Read the four entries behind the window. Entry n sits in bank n mod 4,
  // so four places in a row fall in different banks and each bank needs
  // only an eight-way row select.
  logic [3:0][3:0]  ahead_tag;
  logic [3:0][1:0]  ahead_mask;
  logic [3:0][15:0] ahead_data;

  always_comb begin
    logic [3:0][3:0]  bank_tag;
    logic [3:0][1:0]  bank_mask;
    logic [3:0][15:0] bank_data;
    for (int bank = 0; bank < 4; bank++) begin
      logic [2:0] row;
      row             = head[4:2] + 3'd1 + ((2'(bank) < head[1:0]) ? 3'd1 : 3'd0);
      bank_tag[bank]  = stored_tag[{row, 2'(bank)}];
      bank_mask[bank] = stored_mask[{row, 2'(bank)}];
      bank_data[bank] = stored_data[{row, 2'(bank)}];
    end
    for (int k = 0; k < 4; k++) begin
      logic [1:0] bank;
      bank          = head[1:0] + 2'(k);
      ahead_tag[k]  = bank_tag[bank];
      ahead_mask[k] = bank_mask[bank];
      ahead_data[k] = bank_data[bank];
    end
  end

  // The four head entries are held in registers with their tags already
  // compared with this cycle's characters, so the decision below starts
  // from flops.
  logic [3:0][3:0]  held_tag;
  logic [3:0][1:0]  held_mask;
  logic [3:0][15:0] held_data;
  logic [1:0][3:0]  held_equal;
  logic [1:0][3:0]  held_behind;
  logic [1:0]       data_character;

  // offer the window with this cycle's pushes in the places they land on
  logic [3:0][3:0] window_tag;
  logic [1:0][3:0] equal;
  logic [1:0][3:0] behind;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_tag[k]  = held_tag[k];
      window_mask[k] = held_mask[k];
      window_data[k] = held_data[k];
      for (int i = 0; i < 2; i++) begin
        equal[i][k]  = count > 6'(k) && held_equal[i][k];
        behind[i][k] = count > 6'(k) && held_behind[i][k];
      end
      if (accept[0] && count == 6'(k)) begin
        window_tag[k]  = pushed_tag[0];
        window_mask[k] = pushed_mask[0];
        window_data[k] = pushed_data[0];
        for (int i = 0; i < 2; i++) begin
          equal[i][k]  = pushed_equal[0][i];
          behind[i][k] = pushed_behind[0][i];
        end
      end
      if (accept[1] && count + 6'd1 == 6'(k)) begin
        window_tag[k]  = pushed_tag[1];
        window_mask[k] = pushed_mask[1];
        window_data[k] = pushed_data[1];
        for (int i = 0; i < 2; i++) begin
          equal[i][k]  = pushed_equal[1][i];
          behind[i][k] = pushed_behind[1][i];
        end
      end
    end
  end

  // Drop decisions 1 to 7 behind each character, then use the head if it
  // matches. Up to two drops are made in a cycle, shared by the characters
  // in order, so a backlog drains while the lane runs below two characters
  // a cycle and every drop has its own status bit.
  logic [1:0] drop_first;
  logic [1:0] start_second;
  logic [1:0] drop_second;

  always_comb begin
    drop_first = 2'd0;
    if (data_character[0] && behind[0][0]) begin
      drop_first = behind[0][1] ? 2'd2 : 2'd1;
    end
    use_place[0]    = drop_first;
    use_decision[0] = data_character[0] && equal[0][use_place[0]];

    start_second = drop_first + {1'b0, use_decision[0]};
    drop_second  = 2'd0;
    if (data_character[1] && drop_first != 2'd2 && behind[1][start_second]) begin
      drop_second = (drop_first == 2'd0 && behind[1][start_second + 2'd1]) ? 2'd2 : 2'd1;
    end
    use_place[1]    = start_second + drop_second;
    use_decision[1] = data_character[1] && equal[1][use_place[1]];

    pop = {1'b0, start_second} + {1'b0, drop_second} + {2'b00, use_decision[1]};
  end

  // report the drops as a count of ones, and the characters left without
  always_comb begin
    logic [2:0] drops;
    drops      = {1'b0, drop_first} + {1'b0, drop_second};
    dropped    = {drops == 3'd2, drops != 3'd0};
    missing[0] = data_character[0] && !use_decision[0];
    missing[1] = data_character[1] && !use_decision[1];
  end

  // line up the eight entries from the head
  logic [7:0][3:0]  line_tag;
  logic [7:0][1:0]  line_mask;
  logic [7:0][15:0] line_data;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (j < 4) begin
        line_tag[j]  = window_tag[j];
        line_mask[j] = window_mask[j];
        line_data[j] = window_data[j];
      end else begin
        line_tag[j]  = ahead_tag[j - 4];
        line_mask[j] = ahead_mask[j - 4];
        line_data[j] = ahead_data[j - 4];
        if (accept[0] && count == 6'(j)) begin
          line_tag[j]  = pushed_tag[0];
          line_mask[j] = pushed_mask[0];
          line_data[j] = pushed_data[0];
        end
        if (accept[1] && count + 6'd1 == 6'(j)) begin
          line_tag[j]  = pushed_tag[1];
          line_mask[j] = pushed_mask[1];
          line_data[j] = pushed_data[1];
        end
      end
    end
  end

  // compare every lined-up entry with the next cycle's characters
  logic [1:0][7:0] line_equal;
  logic [1:0][7:0] line_behind;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 8; j++) begin
        line_equal[i][j]  = tag_equal(next_tag[i], line_tag[j]);
        line_behind[i][j] = tag_behind(next_tag[i], line_tag[j]);
      end
    end
  end

  // shift the window by the entries taken
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held_tag       <= '0;
      held_mask      <= '0;
      held_data      <= '0;
      held_equal     <= '0;
      held_behind    <= '0;
      data_character <= 2'b00;
    end else begin
      for (int k = 0; k < 4; k++) begin
        held_tag[k]  <= line_tag[32'(pop) + k];
        held_mask[k] <= line_mask[32'(pop) + k];
        held_data[k] <= line_data[32'(pop) + k];
        for (int i = 0; i < 2; i++) begin
          held_equal[i][k]  <= line_equal[i][32'(pop) + k];
          held_behind[i][k] <= line_behind[i][32'(pop) + k];
        end
      end
      data_character <= next_data_character;
    end
  end

endmodule
