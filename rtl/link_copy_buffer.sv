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
  logic [64:0] write_word [2];

  always_comb begin
    write_pointer_next = write_pointer;
    commit_pointer_next = commit_pointer;
    active_next = active;
    left_next = left;
    kept_count = 2'd0;
    lost_next = 1'b0;
    write_count = 2'd0;
    write_base = write_pointer[3:0];
    write_word[0] = '0;
    write_word[1] = '0;

    for (int s = 0; s < 2; s++) begin
      logic [31:0] fields;
      logic [12:0] total;
      logic [4:0]  stored;
      fields = stream_data[96 - 64*s +: 32];
      total = {1'b0, fields[27:16]} + 13'd1;
      stored = commit_pointer_next - read_pointer;
      if (stream_valid[s] && stream_header[s]) begin

        // Abandon a packet cut short
        if (active_next) begin
          write_pointer_next = commit_pointer_next;
          write_count = kept_count;
          active_next = 1'b0;
          lost_next = 1'b1;
        end

        // Reserve room for the whole packet at its header
        if (copy_enable && (fields[31:28] == TYPE_AUDIO || fields[31:28] == TYPE_METADATA)) begin
          if (total <= 13'd16 - {8'd0, stored}) begin
            if (write_count == 2'd0) begin
              write_base = write_pointer_next[3:0];
            end
            write_word[write_count[0]] = {1'b1, TYPE_COPY, LINK, fields[31:28], fields[15:0], fields[27:16], 27'd0};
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
        end
        write_word[write_count[0]] = {1'b0, payload_data[64 - 64*s +: 64]};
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

  // Write consecutive words into the even and odd banks. Reset clears the
  // storage through the shared bank inputs, with every row enabled.
  logic [64:0] even_input;
  logic [64:0] odd_input;
  logic [2:0]  even_row;
  logic [2:0]  odd_row;
  logic        even_write;
  logic        odd_write;

  always_comb begin
    even_input = write_base[0] ? write_word[1] : write_word[0];
    odd_input = write_base[0] ? write_word[0] : write_word[1];
    even_row = write_base[3:1] + {2'd0, write_base[0]};
    odd_row = write_base[3:1];
    even_write = write_base[0] ? write_count == 2'd2 : write_count != 2'd0;
    odd_write = write_base[0] ? write_count != 2'd0 : write_count == 2'd2;
    if (!rst_core_n) begin
      even_input = '0;
      odd_input = '0;
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic        even_clock;
    logic        odd_clock;
    logic [64:0] even_word;
    logic [64:0] odd_word;

    clock_gate u_even_gate (
      .clk         (clk_core),
      .enable      (!rst_core_n || (even_write && even_row == 3'(row))),
      .test_enable (scan_en),
      .gated_clock (even_clock)
    );

    clock_gate u_odd_gate (
      .clk         (clk_core),
      .enable      (!rst_core_n || (odd_write && odd_row == 3'(row))),
      .test_enable (scan_en),
      .gated_clock (odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_word <= even_input;
    end

    always_ff @(posedge odd_clock) begin
      odd_word <= odd_input;
    end

    assign even_bank[row] = even_word;
    assign odd_bank[row] = odd_word;
  end

  // Drain to the sideband
  logic [64:0] head;

  assign head = read_pointer[0] ? odd_bank[read_pointer[3:1]] : even_bank[read_pointer[3:1]];
  assign copy_valid = read_pointer != commit_pointer;
  assign copy_first = head[64];
  assign copy_data = head[63:0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer <= 5'd0;
      commit_pointer <= 5'd0;
      read_pointer <= 5'd0;
      active <= 1'b0;
      left <= 12'd0;
      copy_lost <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      commit_pointer <= commit_pointer_next;
      if (copy_valid && copy_ready) begin
        read_pointer <= read_pointer + 5'd1;
      end
      active <= active_next;
      left <= left_next;
      copy_lost <= lost_next;
    end
  end

endmodule
