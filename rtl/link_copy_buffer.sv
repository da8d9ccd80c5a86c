// Copy buffer

module link_copy_buffer #(
  parameter logic LINK = 1'b0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic [1:0]   stream_valid,
  input  logic [1:0]   stream_header,
  input  logic [127:0] stream_data,
  input  logic         stream_cut,
  input  logic [127:0] payload_data,
  input  logic         copy_enable,

  output logic         copy_valid,
  output logic         copy_first,
  output logic [63:0]  copy_data,
  input  logic         copy_ready,
  output logic         copy_lost
);

  localparam logic [3:0] TYPE_AUDIO    = 4'd3;
  localparam logic [3:0] TYPE_METADATA = 4'd4;
  localparam logic [3:0] TYPE_COPY     = 4'd11;

  logic [64:0] even_bank [8];
  logic [64:0] odd_bank [8];
  logic [4:0]  write_pointer;
  logic [4:0]  commit_pointer;
  logic [4:0]  read_pointer;
  logic        active;
  logic [11:0] left;

  logic [4:0]  write_pointer_next;
  logic [4:0]  commit_pointer_next;
  logic        active_next;
  logic [11:0] left_next;
  logic [1:0]  kept_count;
  logic        lost_next;
  logic [1:0]  write_count;
  logic [3:0]  write_base;
  logic        first_from_zero;
  logic [64:0] header_word [2];

  // Form the COPY header word of each stream slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [31:0] fields;
      fields = stream_data[96 - 64*s +: 32];
      header_word[s] = {1'b1, TYPE_COPY, LINK, fields[31:28], fields[15:0], fields[27:16], 27'd0};
    end
  end

  always_comb begin
    write_pointer_next = write_pointer;
    commit_pointer_next = commit_pointer;
    active_next = active;
    left_next = left;
    kept_count = 2'd0;
    lost_next = 1'b0;
    write_count = 2'd0;
    write_base = write_pointer[3:0];
    first_from_zero = 1'b0;

    for (int s = 0; s < 2; s++) begin
      logic [31:16] fields;
      logic [12:0]  total;
      logic [4:0]   stored;
      fields = stream_data[112 - 64*s +: 16];
      total = {1'b0, fields[27:16]} + 13'd1;
      stored = commit_pointer_next - read_pointer;
      if (stream_valid[s] && stream_header[s]) begin

        // Abandon a packet cut short
        if (active_next) begin
          write_pointer_next = commit_pointer_next;
          write_count = kept_count;
          active_next = 1'b0;
          lost_next = 1'b1;
          if (kept_count == 2'd0) begin
            first_from_zero = 1'b0;
          end
        end

        // Reserve room for the whole packet at its header
        if (copy_enable && (fields[31:28] == TYPE_AUDIO || fields[31:28] == TYPE_METADATA)) begin
          if (total <= 13'd16 - {8'd0, stored}) begin
            if (write_count == 2'd0) begin
              write_base = write_pointer_next[3:0];
              first_from_zero = s == 0;
            end
            write_count = write_count + 2'd1;
            write_pointer_next = write_pointer_next + 5'd1;
            if (fields[27:16] == 12'd0) begin
              commit_pointer_next = write_pointer_next;
              kept_count = write_count;
            end else begin
              active_next = 1'b1;
              left_next = fields[27:16];
            end
          end else begin
            lost_next = 1'b1;
          end
        end

      // Store a payload column
      end else if (stream_valid[s] && active_next) begin
        if (write_count == 2'd0) begin
          write_base = write_pointer_next[3:0];
          first_from_zero = s == 0;
        end
        write_count = write_count + 2'd1;
        write_pointer_next = write_pointer_next + 5'd1;
        left_next = left_next - 12'd1;
        if (left_next == 12'd0) begin
          commit_pointer_next = write_pointer_next;
          kept_count = write_count;
          active_next = 1'b0;
        end
      end
    end

    if (stream_cut && active_next) begin
      write_pointer_next = commit_pointer_next;
      write_count = kept_count;
      active_next = 1'b0;
      lost_next = 1'b1;
    end
  end

  // Steer the words by stream slot 0's word alone, because a bank without a
  // write ignores its input
  logic [64:0] even_input;
  logic [64:0] odd_input;
  logic        first_write;
  logic        second_write;

  always_comb begin
    logic [64:0] word [2];
    for (int s = 0; s < 2; s++) begin
      word[s] = stream_header[s] ? header_word[s] : {1'b0, payload_data[64 - 64*s +: 64]};
    end
    even_input = (first_from_zero && !write_base[0]) ? word[0] : word[1];
    odd_input = (first_from_zero && write_base[0]) ? word[0] : word[1];
    first_write = write_count != 2'd0;
    second_write = write_count == 2'd2;
  end

  // Stage the writes for a cycle, to keep the late payload away from the
  // rows. The drain reads a staged word in place of its row.
  logic [64:0] staged_even;
  logic [64:0] staged_odd;
  logic [7:0]  staged_even_rows;
  logic [7:0]  staged_odd_rows;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      staged_even <= '0;
      staged_odd <= '0;
      staged_even_rows <= '0;
      staged_odd_rows <= '0;
    end else begin
      staged_even <= even_input;
      staged_odd <= odd_input;
      for (int row = 0; row < 8; row++) begin
        staged_even_rows[row] <= (first_write && write_base == 4'(2*row)) || (second_write && write_base == 4'(2*row - 1));
        staged_odd_rows[row] <= (first_write && write_base == 4'(2*row + 1)) || (second_write && write_base == 4'(2*row));
      end
    end
  end

  // Write the even and odd banks. Reset clears the storage through the
  // shared bank inputs, with every row enabled.
  logic [64:0] even_data;
  logic [64:0] odd_data;

  assign even_data = rst_core_n ? staged_even : '0;
  assign odd_data = rst_core_n ? staged_odd : '0;

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic        even_clock;
    logic        odd_clock;
    logic [64:0] even_word;
    logic [64:0] odd_word;

    clock_gate u_even_gate (
      .clk         (clk_core),
      .enable      (!rst_core_n || staged_even_rows[row]),
      .test_enable (scan_en),
      .gated_clock (even_clock)
    );

    clock_gate u_odd_gate (
      .clk         (clk_core),
      .enable      (!rst_core_n || staged_odd_rows[row]),
      .test_enable (scan_en),
      .gated_clock (odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_word <= even_data;
    end

    always_ff @(posedge odd_clock) begin
      odd_word <= odd_data;
    end

    assign even_bank[row] = staged_even_rows[row] ? staged_even : even_word;
    assign odd_bank[row] = staged_odd_rows[row] ? staged_odd : odd_word;
  end

  // Drain to the sideband through a one-hot copy of the read pointer
  logic [15:0] read_select;
  logic [64:0] head;

  always_comb begin
    head = '0;
    for (int e = 0; e < 16; e++) begin
      if (read_select[e]) begin
        head = head | ((e % 2 == 1) ? odd_bank[e / 2] : even_bank[e / 2]);
      end
    end
  end

  assign copy_valid = read_pointer != commit_pointer;
  assign copy_first = head[64];
  assign copy_data = head[63:0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer <= 5'd0;
      commit_pointer <= 5'd0;
      read_pointer <= 5'd0;
      read_select <= 16'd1;
      active <= 1'b0;
      left <= 12'd0;
      copy_lost <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      commit_pointer <= commit_pointer_next;
      if (copy_valid && copy_ready) begin
        read_pointer <= read_pointer + 5'd1;
        read_select <= {read_select[14:0], read_select[15]};
      end
      active <= active_next;
      left <= left_next;
      copy_lost <= lost_next;
    end
  end

endmodule
