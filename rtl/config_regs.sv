// Configuration registers

module config_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [48:0]   config_word,
  input  logic [3:0]    config_count,
  output logic          config_pop,

  output logic          counter_clear,
  output logic [11:0]   counter_address,
  input  logic [15:0]   counter_read_data,

  output logic          read_valid,
  output logic [11:0]   read_address,
  output logic [47:0]   read_data,
  input  logic          read_ready,

  output logic [2:0]    main_link_ctrl,
  output logic [13:0]   main_win_x0,
  output logic [13:0]   main_win_x1,
  output logic [11:0]   main_win_y0,
  output logic [11:0]   main_win_y1,
  output logic [3:0]    main_key,
  output logic [575:0]  main_palette,

  output logic [2:0]    zone2_link_ctrl,
  output logic [13:0]   zone2_win_x0,
  output logic [13:0]   zone2_win_x1,
  output logic [11:0]   zone2_win_y0,
  output logic [11:0]   zone2_win_y1,
  output logic [3:0]    zone2_key,
  output logic [575:0]  zone2_palette
);

  logic         op_valid;
  logic         op_read;
  logic [11:0]  op_address;
  logic [35:0]  op_data;
  logic         read_busy;

  logic         lookup_valid;
  logic         lookup_counter;
  logic [11:0]  lookup_address;
  logic [47:0]  lookup_data;

  logic [47:0]  link_read [2];
  logic [2:0]   link_ctrl [2];
  logic [13:0]  win_x0 [2];
  logic [13:0]  win_x1 [2];
  logic [11:0]  win_y0 [2];
  logic [11:0]  win_y1 [2];
  logic [3:0]   key [2];
  logic [575:0] palette [2];
  logic [35:0]  palette_input;

  // Take a word every other cycle at most, so a counter cleared by a write
  // is seen cleared by a read right behind it, and a read only when no read
  // is open.
  assign read_busy  = op_valid | lookup_valid | read_valid;
  assign config_pop = (config_count != 4'd0) & !read_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid   <= 1'b0;
      op_read    <= 1'b0;
      op_address <= '0;
      op_data    <= '0;
    end else begin
      op_valid   <= config_pop;
      op_read    <= config_word[48];
      op_address <= config_word[47:36];
      op_data    <= config_word[35:0];
    end
  end

  // clear counters on write
  assign counter_clear   = op_valid & !op_read;
  assign counter_address = op_address;

  // clear palettes during reset through the shared write bus
  assign palette_input = rst_n ? op_data : '0;

  // hold link registers
  for (genvar link = 0; link < 2; link++) begin : g_link
    logic       selected;
    logic       write;
    logic [7:0] offset;

    assign selected = (op_address[11:8] == 4'(link + 1));
    assign offset   = op_address[7:0];
    assign write    = op_valid & !op_read & selected;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_ctrl[link] <= '0;
        win_x0[link]    <= '0;
        win_x1[link]    <= '0;
        win_y0[link]    <= '0;
        win_y1[link]    <= '0;
        key[link]       <= '0;
      end else if (write) begin
        if (offset == 8'h00) begin
          link_ctrl[link] <= op_data[2:0];
        end

        if (offset == 8'h01) begin
          win_x0[link] <= op_data[13:0];
          win_x1[link] <= op_data[29:16];
        end

        if (offset == 8'h02) begin
          win_y0[link] <= op_data[11:0];
          win_y1[link] <= op_data[27:16];
        end

        if (offset == 8'h03) begin
          key[link] <= op_data[3:0];
        end
      end
    end

    // write each palette entry on its own gated clock
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      logic        entry_enable;
      logic        entry_clock;
      logic [35:0] entry_value;

      assign entry_enable = !rst_n | (write & (offset == 8'(16 + entry)));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_value <= palette_input;
      end

      assign palette[link][36*entry +: 36] = entry_value;
    end

    // read back by offset
    always_comb begin
      link_read[link] = '0;

      case (offset)
        8'h00: link_read[link][2:0] = link_ctrl[link];
        8'h01: link_read[link][29:0] = {win_x1[link], 2'b00, win_x0[link]};
        8'h02: link_read[link][27:0] = {win_y1[link], 4'h0, win_y0[link]};
        8'h03: link_read[link][3:0] = key[link];
        default: begin
          if (offset[7:4] == 4'h1) begin
            link_read[link][35:0] = palette[link][36*offset[3:0] +: 36];
          end
        end
      endcase

      if (!selected) begin
        link_read[link] = '0;
      end
    end
  end

  // look up the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid   <= 1'b0;
      lookup_counter <= 1'b0;
      lookup_address <= '0;
      lookup_data    <= '0;
    end else begin
      lookup_valid   <= op_valid & op_read;
      lookup_counter <= (op_address[11:8] == 4'h3);
      lookup_address <= op_address;
      lookup_data    <= link_read[0] | link_read[1];
    end
  end

  // hold the answer until it is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_address <= '0;
      read_data    <= '0;
    end else if (lookup_valid) begin
      read_valid   <= 1'b1;
      read_address <= lookup_address;
      read_data    <= lookup_counter ? {32'd0, counter_read_data} : lookup_data;
    end else if (read_ready) begin
      read_valid   <= 1'b0;
    end
  end

  // drive the links
  assign main_link_ctrl  = link_ctrl[0];
  assign main_win_x0     = win_x0[0];
  assign main_win_x1     = win_x1[0];
  assign main_win_y0     = win_y0[0];
  assign main_win_y1     = win_y1[0];
  assign main_key        = key[0];
  assign main_palette    = palette[0];

  assign zone2_link_ctrl = link_ctrl[1];
  assign zone2_win_x0    = win_x0[1];
  assign zone2_win_x1    = win_x1[1];
  assign zone2_win_y0    = win_y0[1];
  assign zone2_win_y1    = win_y1[1];
  assign zone2_key       = key[1];
  assign zone2_palette   = palette[1];

endmodule
