// Link packet parser

module link_parser (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [1:0]   column_valid,
  input  logic         column_lock,
  input  logic [15:0]  column_kind,
  input  logic [127:0] column_data,
  input  logic [1:0]   column_bad,
  input  logic         pop_columns,
  input  logic [7:0]   slot_valid,
  input  logic [3:0]   slot_skip,

  output logic         drop_lock,
  output logic         frame_start_first,

  output logic [1:0]   stream_valid,
  output logic [1:0]   stream_header,
  output logic [1:0]   stream_last,
  output logic [127:0] stream_data,
  output logic [1:0]   stream_frame_start,
  output logic         stream_cut,
  output logic [7:0]   lane_enable,
  output logic         lane_select
);

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd2;

  logic        hold_bad;
  logic        hold_lock;
  logic [11:0] remaining;

  logic        hold_bad_next;
  logic        hold_lock_next;
  logic [11:0] remaining_next;
  logic [1:0]  valid_next;
  logic [1:0]  header_next;
  logic [1:0]  last_next;
  logic [127:0] data_next;
  logic        cut_next;
  logic [1:0]  live;
  logic        column_a_stream;
  logic [1:0]  frame_start_next;

  // Walk the two columns in order
  always_comb begin
    hold_bad_next = hold_bad;
    hold_lock_next = hold_lock;
    remaining_next = remaining;
    valid_next = 2'd0;
    header_next = 2'd0;
    last_next = 2'd0;
    data_next = '0;
    frame_start_next = 2'd0;
    cut_next = 1'b0;
    drop_lock = 1'b0;
    live = 2'd0;
    column_a_stream = 1'b0;
    for (int c = 0; c < 2; c++) begin
      logic [1:0]  kind;
      logic        same;
      logic        align;
      logic [63:0] data;
      logic        slot;
      slot = valid_next[0];
      kind = column_kind[8*c +: 2];
      data = column_data[64*c +: 64];
      same = 1'b1;
      for (int k = 1; k < 4; k++) begin
        if (column_kind[8*c + 2*k +: 2] != kind) begin
          same = 1'b0;
        end
        if (kind == KIND_CONTROL && column_data[64*c + 48 - 16*k +: 16] != data[63:48]) begin
          same = 1'b0;
        end
      end
      align = same && kind == KIND_CONTROL && data[63:49] == 15'd0;
      if (column_valid[c]) begin
        if (c == 0 && column_lock) begin
          hold_lock_next = 1'b0;
        end

        // Drop lock on a column of mixed kinds
        if (!same) begin
          if (!hold_lock_next) begin
            drop_lock = 1'b1;
          end
          hold_lock_next = 1'b1;
          cut_next = 1'b1;
        end

        // Restart the packet layer at SR and SSB
        if (align) begin
          hold_bad_next = 1'b0;
          remaining_next = 12'd0;
          cut_next = 1'b1;
        end

        // Hold on a damaged codeword
        if (column_bad[c]) begin
          hold_bad_next = 1'b1;
          cut_next = 1'b1;
        end

        // Take a payload column into the stream
        if (same && kind == KIND_PAYLOAD && !hold_lock_next && !hold_bad_next) begin
          valid_next[slot] = 1'b1;

          // Write each half by a fixed select. Synthesis lost the write of
          // a variable part-select here whenever the slot was not constant.
          if (slot) begin
            data_next[63:0] = data;
          end else begin
            data_next[127:64] = data;
          end
          cut_next = 1'b0;
          if (c == 0) begin
            column_a_stream = 1'b1;
          end
          if (remaining_next == 12'd0) begin
            header_next[slot] = 1'b1;
            remaining_next = data[59:48];
            last_next[slot] = data[59:48] == 12'd0;
            frame_start_next[slot] = (data[63:60] == 4'd1 || data[63:60] == 4'd2) && data[16];
          end else begin
            remaining_next = remaining_next - 12'd1;
            last_next[slot] = remaining_next == 12'd0;
            live[c] = 1'b1;
          end
        end
      end
    end
  end

  assign frame_start_first = frame_start_next[0];

  // Map lane slots onto columns
  logic [7:0] enable_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      enable_next[2*k] = pop_columns && slot_valid[2*k] && (slot_skip[k] ? live[1] : live[0]);
      enable_next[2*k+1] = pop_columns && slot_valid[2*k+1] && live[1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hold_bad <= 1'b0;
      hold_lock <= 1'b1;
      remaining <= 12'd0;
      stream_valid <= 2'd0;
      stream_header <= 2'd0;
      stream_last <= 2'd0;
      stream_data <= '0;
      stream_frame_start <= 2'd0;
      stream_cut <= 1'b0;
      lane_enable <= '0;
      lane_select <= 1'b0;
    end else begin
      hold_bad <= hold_bad_next;
      hold_lock <= hold_lock_next;
      remaining <= remaining_next;
      stream_valid <= valid_next;
      stream_header <= header_next;
      stream_last <= last_next;
      stream_data <= data_next;
      stream_frame_start <= frame_start_next;
      stream_cut <= cut_next;
      lane_enable <= enable_next;
      lane_select <= column_a_stream;
    end
  end

endmodule
