// Link deskew

module link_deskew (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic [7:0]   dec_valid,
  input  logic [15:0]  dec_kind,
  input  logic [127:0] dec_data,
  input  logic [31:0]  dec_tag,
  input  logic [7:0]   dec_bad,

  input  logic         drop_lock,

  output logic [1:0]   column_valid,
  output logic         column_lock,
  output logic [15:0]  column_kind,
  output logic [127:0] column_data,
  output logic [1:0]   column_bad,
  output logic         pop_columns,
  output logic [7:0]   slot_valid,
  output logic [31:0]  slot_tag,
  output logic [3:0]   slot_skip,
  output logic         lock_lost
);

  localparam logic [1:0] KIND_CONTROL = 2'd2;
  localparam int         DEPTH        = 8;

  // entry: align, bad, tag, kind, data
  localparam int WIDTH = 24;

  logic [WIDTH-1:0] oldest [4][2];
  logic [3:0]       count [4];
  logic [2:0]       write_pointer [4];
  logic [DEPTH-1:0] read_select [4];
  logic [DEPTH-1:0] read_select_data [4];
  logic             locked;

  logic [WIDTH-1:0] incoming [4][2];
  logic [1:0]       incoming_count [4];
  logic [WIDTH-1:0] head [4][2];
  logic [3:0]       avail [4];

  logic [1:0]       pop [4];
  logic             any_full;
  logic             locked_mode;
  logic [1:0]       column_pops;
  logic             lock_now;
  logic             align_column;
  logic             align_fail;
  logic             forced_fail;

  // An SR or SSB, from the kind and the code above its lowest bit
  function automatic logic is_align(input logic [16:0] kind_code);
    is_align = kind_code[16:15] == KIND_CONTROL && kind_code[14:0] == 15'd0;
  endfunction

  // Unpack the lanes and mark SR and SSB on the way in, to keep the code
  // compare out of the pop decision
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [17:0] first;
      logic [17:0] second;
      first = {dec_kind[4*k +: 2], dec_data[32*k +: 16]};
      second = {dec_kind[4*k+2 +: 2], dec_data[32*k+16 +: 16]};
      incoming[k][0] = {is_align(first[17:1]), dec_bad[2*k], dec_tag[8*k +: 4], first};
      incoming[k][1] = {is_align(second[17:1]), dec_bad[2*k+1], dec_tag[8*k+4 +: 4], second};
      if (!dec_valid[2*k]) begin
        incoming_count[k] = 2'd0;
      end else if (dec_valid[2*k+1]) begin
        incoming_count[k] = 2'd2;
      end else begin
        incoming_count[k] = 2'd1;
      end
    end
  end

  // Look through to the inputs when a FIFO is short
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      avail[k] = count[k] + {2'd0, incoming_count[k]};
      head[k][0] = (count[k] != 4'd0) ? oldest[k][0] : incoming[k][0];
      if (count[k] >= 4'd2) begin
        head[k][1] = oldest[k][1];
      end else if (count[k] == 4'd1) begin
        head[k][1] = incoming[k][0];
      end else begin
        head[k][1] = incoming[k][1];
      end
    end
  end

  // Pop whole columns while locked
  always_comb begin
    any_full = 1'b0;
    column_pops = 2'd2;
    for (int k = 0; k < 4; k++) begin
      if (count[k] >= 4'd7) begin
        any_full = 1'b1;
      end
      if (avail[k] == 4'd0) begin
        column_pops = 2'd0;
      end else if (avail[k] == 4'd1 && column_pops == 2'd2) begin
        column_pops = 2'd1;
      end
    end
    locked_mode = locked && !any_full;
  end

  // Search for an aligned SR or SSB column while unlocked
  always_comb begin
    logic all_align;
    logic same_code;
    logic skew_ok;
    logic any_forced;
    all_align = 1'b1;
    same_code = 1'b1;
    skew_ok = 1'b1;
    any_forced = 1'b0;
    forced_fail = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (count[k] == 4'd0 || !oldest[k][0][23]) begin
        all_align = 1'b0;
      end
      if (oldest[k][0][0] != oldest[0][0][0]) begin
        same_code = 1'b0;
      end
      for (int j = 0; j < 4; j++) begin
        if (count[k] > count[j] + 4'd4) begin
          skew_ok = 1'b0;
        end
      end
      if (count[k] >= 4'd7) begin
        any_forced = 1'b1;
        if (oldest[k][0][23] || oldest[k][1][23]) begin
          forced_fail = 1'b1;
        end
      end
    end
    align_column = !any_forced && all_align;
    lock_now = align_column && same_code && skew_ok;
    align_fail = align_column && !(same_code && skew_ok);
  end

  // Choose each lane's pops. Unlocked, discard arriving characters at once,
  // so that an SR behind a discarded character is not taken for skew.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (locked_mode) begin
        pop[k] = column_pops;
      end else if (count[k] >= 4'd7) begin
        pop[k] = 2'd2;
      end else if (align_column) begin
        pop[k] = 2'd1;
      end else if (avail[k] == 4'd0 || head[k][0][23]) begin
        pop[k] = 2'd0;
      end else if (avail[k] >= 4'd2 && !head[k][1][23]) begin
        pop[k] = 2'd2;
      end else begin
        pop[k] = 2'd1;
      end
    end
  end

  // Store each lane's characters in an even and an odd bank, so that the
  // two characters of a cycle always go to different banks. Reset clears
  // the storage through the shared bank inputs, with every row enabled.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [WIDTH-1:0] even_bank [DEPTH/2];
    logic [WIDTH-1:0] odd_bank [DEPTH/2];
    logic [WIDTH-1:0] even_input;
    logic [WIDTH-1:0] odd_input;
    logic [1:0]       even_row;
    logic [1:0]       odd_row;
    logic             even_write;
    logic             odd_write;

    always_comb begin
      logic [2:0] pointer;
      pointer = write_pointer[k];
      even_input = pointer[0] ? incoming[k][1] : incoming[k][0];
      odd_input = pointer[0] ? incoming[k][0] : incoming[k][1];
      even_row = pointer[2:1] + {1'b0, pointer[0]};
      odd_row = pointer[2:1];
      even_write = pointer[0] ? incoming_count[k] == 2'd2 : incoming_count[k] != 2'd0;
      odd_write = pointer[0] ? incoming_count[k] != 2'd0 : incoming_count[k] == 2'd2;
      if (!rst_core_n) begin
        even_input = '0;
        odd_input = '0;
      end
    end

    for (genvar row = 0; row < DEPTH/2; row++) begin : g_row
      logic             even_clock;
      logic             odd_clock;
      logic [WIDTH-1:0] even_entry;
      logic [WIDTH-1:0] odd_entry;

      clock_gate u_even_gate (
        .clk         (clk_core),
        .enable      (!rst_core_n || (even_write && even_row == 2'(row))),
        .test_enable (scan_en),
        .gated_clock (even_clock)
      );

      clock_gate u_odd_gate (
        .clk         (clk_core),
        .enable      (!rst_core_n || (odd_write && odd_row == 2'(row))),
        .test_enable (scan_en),
        .gated_clock (odd_clock)
      );

      always_ff @(posedge even_clock) begin
        even_entry <= even_input;
      end

      always_ff @(posedge odd_clock) begin
        odd_entry <= odd_input;
      end

      assign even_bank[row] = even_entry;
      assign odd_bank[row] = odd_entry;
    end

    // Read the two oldest characters. The lock and pop fields take their own
    // copy of the select, because the data fields load the other one heavily.
    always_comb begin
      logic [WIDTH-1:0] entry [DEPTH];
      for (int row = 0; row < DEPTH/2; row++) begin
        entry[2*row] = even_bank[row];
        entry[2*row+1] = odd_bank[row];
      end
      oldest[k][0] = '0;
      oldest[k][1] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (read_select[k][e]) begin
          oldest[k][0][23:16] = oldest[k][0][23:16] | entry[e][23:16];
          oldest[k][0][0] = oldest[k][0][0] | entry[e][0];
          oldest[k][1][23:16] = oldest[k][1][23:16] | entry[(e+1)%DEPTH][23:16];
        end
        if (read_select_data[k][e]) begin
          oldest[k][0][15:1] = oldest[k][0][15:1] | entry[e][15:1];
          oldest[k][1][15:0] = oldest[k][1][15:0] | entry[(e+1)%DEPTH][15:0];
        end
      end
    end
  end

  // Prepare the counts after one and two pops
  logic [3:0]       count_one [4];
  logic [3:0]       count_two [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count_one[k] = avail[k] - 4'd1;
      count_two[k] = avail[k] - 4'd2;
    end
  end

  // Move the pointers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int k = 0; k < 4; k++) begin
        count[k] <= 4'd0;
        write_pointer[k] <= 3'd0;
        read_select[k] <= DEPTH'(1);
        read_select_data[k] <= DEPTH'(1);
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        write_pointer[k] <= write_pointer[k] + {1'b0, incoming_count[k]};
        case (pop[k])
          2'd0: begin
            count[k] <= avail[k];
          end
          2'd1: begin
            count[k] <= count_one[k];
            read_select[k] <= {read_select[k][DEPTH-2:0], read_select[k][DEPTH-1]};
            read_select_data[k] <= {read_select_data[k][DEPTH-2:0], read_select_data[k][DEPTH-1]};
          end
          default: begin
            count[k] <= count_two[k];
            read_select[k] <= {read_select[k][DEPTH-3:0], read_select[k][DEPTH-1:DEPTH-2]};
            read_select_data[k] <= {read_select_data[k][DEPTH-3:0], read_select_data[k][DEPTH-1:DEPTH-2]};
          end
        endcase
      end
    end
  end

  // Track lock and count every loss and every failed alignment
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      locked <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= 1'b0;
      if (locked) begin
        if (any_full || drop_lock) begin
          locked <= 1'b0;
          lock_lost <= 1'b1;
        end
      end else if (lock_now) begin
        locked <= 1'b1;
      end else if (align_fail || forced_fail) begin
        lock_lost <= 1'b1;
      end
    end
  end

  // Register the popped columns and the lane slots
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      column_valid <= 2'd0;
      column_lock <= 1'b0;
      column_kind <= '0;
      column_data <= '0;
      column_bad <= 2'd0;
      pop_columns <= 1'b0;
      slot_valid <= '0;
      slot_tag <= '0;
      slot_skip <= '0;
    end else begin
      pop_columns <= locked_mode || lock_now;
      column_lock <= !locked_mode && lock_now;
      if (locked_mode) begin
        column_valid <= {column_pops == 2'd2, column_pops != 2'd0};
      end else begin
        column_valid <= {1'b0, lock_now};
      end
      for (int c = 0; c < 2; c++) begin
        column_bad[c] <= head[0][c][22] | head[1][c][22] | head[2][c][22] | head[3][c][22];
        for (int k = 0; k < 4; k++) begin
          column_kind[8*c + 2*k +: 2] <= head[k][c][17:16];
          column_data[64*c + 48 - 16*k +: 16] <= head[k][c][15:0];
        end
      end
      for (int k = 0; k < 4; k++) begin
        logic first_data;
        logic second_data;
        first_data = pop[k] != 2'd0 && head[k][0][17:16] != KIND_CONTROL;
        second_data = pop[k] == 2'd2 && head[k][1][17:16] != KIND_CONTROL;
        slot_valid[2*k] <= first_data || second_data;
        slot_valid[2*k+1] <= first_data && second_data;
        slot_tag[8*k +: 4] <= first_data ? head[k][0][21:18] : head[k][1][21:18];
        slot_tag[8*k+4 +: 4] <= head[k][1][21:18];
        slot_skip[k] <= !first_data && second_data;
      end
    end
  end

endmodule
