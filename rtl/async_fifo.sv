// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic             scan_en,

  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clock,
  input  logic             read_reset_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int ABITS = $clog2(DEPTH);

  logic [ABITS:0]   write_pointer;
  logic [ABITS:0]   write_gray;
  logic [ABITS:0]   write_gray_synced;
  logic [ABITS:0]   read_pointer;
  logic [ABITS:0]   read_gray;
  logic [ABITS:0]   read_gray_synced;
  logic [WIDTH-1:0] storage [DEPTH];
  logic [WIDTH-1:0] storage_input;
  logic [DEPTH-1:0] word_clock;
  logic             push;
  logic             pop;

  // flag full against the synchronized read pointer
  assign write_ready = (write_gray != {~read_gray_synced[ABITS:ABITS-1], read_gray_synced[ABITS-2:0]});
  assign push        = write_valid & write_ready & write_reset_n;

  // advance write pointer
  always_ff @(posedge write_clock) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  // clear storage during reset through the shared write bus
  assign storage_input = write_reset_n ? write_data : '0;

  // write one word on its own gated clock
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic             word_enable;
    logic [WIDTH-1:0] storage_word;

    assign word_enable = !write_reset_n | (push & (write_pointer[ABITS-1:0] == word[ABITS-1:0]));

    clock_gate u_clock_gate (
      .clk         (write_clock),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clock (word_clock[word])
    );

    always_ff @(posedge word_clock[word]) begin
      storage_word <= storage_input;
    end

    assign storage[word] = storage_word;
  end

  // flag empty against the synchronized write pointer
  assign read_valid = (read_gray != write_gray_synced);
  assign pop        = read_valid & read_ready & read_reset_n;
  assign read_data  = storage[read_pointer[ABITS-1:0]];

  // advance read pointer
  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end
  end

  // synchronize pointers across
  for (genvar bit_index = 0; bit_index <= ABITS; bit_index++) begin : g_sync
    sync_2ff u_write_sync (
      .clk   (read_clock),
      .rst_n (read_reset_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );

    sync_2ff u_read_sync (
      .clk   (write_clock),
      .rst_n (write_reset_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

endmodule
