// Error table

module error_table (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,

  input  logic                 allocate,
  input  logic [2:0]           allocate_codeword,
  input  logic                 framing_error,
  input  logic [2:0]           framing_codeword,

  input  logic                 group_valid,
  input  logic [7:0]           group_base,
  input  logic [15:0]          group_error,
  input  logic [127:0]         group_value,
  input  logic [2:0]           group_codeword,

  input  logic                 verdict_valid,
  input  logic                 verdict_uncorrectable,
  input  logic                 verdict_corrected,
  input  logic [2:0]           verdict_codeword,

  input  logic                 late_mark,
  input  logic [2:0]           late_codeword,

  output logic [7:0]           present,
  output logic [7:0]           uncorrectable,
  output logic [7:0]           corrected,
  output logic [7:0]           framing,
  output logic [7:0]           late,
  output logic [7:0][4:0][7:0] error_position,
  output logic [7:0][4:0][7:0] error_value
);

  localparam int PAIRS = 5;

  // An unused pair holds a position past the codeword, so a lookup never
  // needs the count.
  localparam logic [7:0] NO_POSITION = 8'hFF;

  logic [7:0][2:0]  count;
  logic [15:0][2:0] rank;

  // Rank the errors of a group in position order, from nibble counts, so
  // the rank of the last position is a short sum.
  always_comb begin
    logic [2:0][2:0] nibble_count;
    logic [3:0][3:0] nibble_base;
    for (int n = 0; n < 3; n++) begin
      nibble_count[n] = {2'b00, group_error[4 * n]} + {2'b00, group_error[4 * n + 1]}
                      + {2'b00, group_error[4 * n + 2]} + {2'b00, group_error[4 * n + 3]};
    end
    nibble_base[0] = 4'd0;
    nibble_base[1] = {1'b0, nibble_count[0]};
    nibble_base[2] = {1'b0, nibble_count[0]} + {1'b0, nibble_count[1]};
    nibble_base[3] = {1'b0, nibble_count[0]} + {1'b0, nibble_count[1]} + {1'b0, nibble_count[2]};
    for (int k = 0; k < 16; k++) begin
      logic [3:0] inner;
      logic [3:0] total;
      inner = 4'd0;
      for (int b = 4 * (k / 4); b < k; b++) begin
        inner = inner + {3'd0, group_error[b]};
      end
      total   = nibble_base[k / 4] + inner;
      rank[k] = (total > 4'(PAIRS)) ? 3'(PAIRS) : total[2:0];
    end
  end

  // register the ranked group
  logic             ranked_valid;
  logic [2:0]       ranked_codeword;
  logic [7:0]       ranked_base;
  logic [15:0]      ranked_error;
  logic [15:0][2:0] ranked_rank;
  logic [15:0][7:0] ranked_value;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ranked_valid    <= 1'b0;
      ranked_codeword <= 3'd0;
      ranked_base     <= 8'd0;
      ranked_error    <= 16'h0000;
      ranked_rank     <= '0;
      ranked_value    <= '0;
    end else begin
      ranked_valid    <= group_valid && group_error != 16'h0000;
      ranked_codeword <= group_codeword;
      ranked_base     <= group_base;
      ranked_error    <= group_error;
      ranked_rank     <= rank;
      ranked_value    <= group_value;
    end
  end

  // Place each error in the pair after those already held. The unranked
  // errors past the fifth are dropped, their codeword is uncorrectable.
  logic [2:0]      held_count;
  logic [4:0]      append_write;
  logic [4:0][7:0] append_position;
  logic [4:0][7:0] append_value;
  logic [3:0]      append_total;
  logic [2:0]      append_count;

  always_comb begin
    held_count = count[ranked_codeword];
    for (int j = 0; j < PAIRS; j++) begin
      append_write[j]    = 1'b0;
      append_position[j] = 8'h00;
      append_value[j]    = 8'h00;
      for (int k = 0; k < 16; k++) begin
        if (ranked_error[k] && {1'b0, ranked_rank[k]} + {1'b0, held_count} == 4'(j)) begin
          append_write[j]    = 1'b1;
          append_position[j] = append_position[j] | ranked_base | 8'(k);
          append_value[j]    = append_value[j] | ranked_value[k];
        end
      end
    end
    append_total = {1'b0, held_count} + {1'b0, ranked_rank[15]} + {3'd0, ranked_error[15]};
    append_count = (append_total > 4'(PAIRS)) ? 3'(PAIRS) : append_total[2:0];
  end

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

  // update each entry on its own gated clock
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic            allocate_hit;
    logic            framing_hit;
    logic            append_hit;
    logic            verdict_hit;
    logic            late_hit;
    logic            entry_enable;
    logic            held_stored;
    logic            stale_stored;
    logic            held_next;
    logic            stale_next;
    logic            stale_now;
    logic            entry_clock;

    logic            present_next;
    logic            uncorrectable_next;
    logic            corrected_next;
    logic            framing_next;
    logic            late_next;
    logic [2:0]      count_next;
    logic [4:0][7:0] position_next;
    logic [4:0][7:0] value_next;

    logic            present_stored;
    logic            uncorrectable_stored;
    logic            corrected_stored;
    logic            framing_stored;
    logic            late_stored;
    logic [2:0]      count_stored;
    logic [4:0][7:0] position_stored;
    logic [4:0][7:0] value_stored;

    assign allocate_hit = allocate && allocate_codeword == 3'(entry);
    assign framing_hit  = framing_error && framing_codeword == 3'(entry);
    assign append_hit   = ranked_valid && ranked_codeword == 3'(entry);
    assign verdict_hit  = verdict_valid && verdict_codeword == 3'(entry);
    assign late_hit     = late_mark && late_codeword == 3'(entry);

    assign entry_enable = allocate_hit | framing_hit | append_hit | verdict_hit | late_hit | reset_pending;

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    // clear on allocation, then apply the writes
    always_comb begin
      present_next       = present_stored;
      uncorrectable_next = uncorrectable_stored;
      corrected_next     = corrected_stored;
      framing_next       = framing_stored;
      late_next          = late_stored;
      count_next         = count_stored;
      position_next      = position_stored;
      value_next         = value_stored;
      held_next          = held_stored;

      // A holder that is reallocated before its verdict still has results on
      // the way, so they are dropped until its verdict arrives. An entry that
      // is still stale stays so when a cut holder, which has no verdict to
      // come, is replaced in turn.
      stale_now          = allocate_hit ? (stale_stored || (held_stored && !present_stored && !framing_stored))
                                        : stale_stored;
      stale_next         = stale_now;

      if (allocate_hit) begin
        held_next          = 1'b1;
        present_next       = 1'b0;
        uncorrectable_next = 1'b0;
        corrected_next     = 1'b0;
        framing_next       = 1'b0;
        late_next          = 1'b0;
        count_next         = 3'd0;
        position_next      = {PAIRS{NO_POSITION}};
        value_next         = '0;
      end

      if (append_hit && !stale_now) begin
        for (int j = 0; j < PAIRS; j++) begin
          if (append_write[j]) begin
            position_next[j] = append_position[j];
            value_next[j]    = append_value[j];
          end
        end
        count_next = append_count;
      end

      if (verdict_hit && stale_now) begin
        stale_next = 1'b0;
      end

      if (verdict_hit && !stale_now) begin
        present_next       = 1'b1;
        uncorrectable_next = verdict_uncorrectable;
        corrected_next     = verdict_corrected;
      end

      if (framing_hit) begin
        framing_next = 1'b1;
      end

      if (late_hit) begin
        late_next = 1'b1;
      end
    end

    always_ff @(posedge entry_clock) begin
      if (!rst_core_n) begin
        present_stored       <= 1'b0;
        uncorrectable_stored <= 1'b0;
        corrected_stored     <= 1'b0;
        framing_stored       <= 1'b0;
        late_stored          <= 1'b0;
        held_stored          <= 1'b0;
        stale_stored         <= 1'b0;
        count_stored         <= 3'd0;
        position_stored      <= {PAIRS{NO_POSITION}};
        value_stored         <= '0;
      end else begin
        present_stored       <= present_next;
        uncorrectable_stored <= uncorrectable_next;
        corrected_stored     <= corrected_next;
        framing_stored       <= framing_next;
        late_stored          <= late_next;
        held_stored          <= held_next;
        stale_stored         <= stale_next;
        count_stored         <= count_next;
        position_stored      <= position_next;
        value_stored         <= value_next;
      end
    end

    assign present[entry]        = present_stored;
    assign uncorrectable[entry]  = uncorrectable_stored;
    assign corrected[entry]      = corrected_stored;
    assign framing[entry]        = framing_stored;
    assign late[entry]           = late_stored;
    assign count[entry]          = count_stored;
    assign error_position[entry] = position_stored;
    assign error_value[entry]    = value_stored;
  end

endmodule
