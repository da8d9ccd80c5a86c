// Destination queue

module dest_queue #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      push,
  input  logic [WIDTH-1:0]          push_data,
  input  logic                      commit,
  input  logic                      cancel,
  output logic [$clog2(DEPTH):0]    stored,
  output logic [$clog2(DEPTH):0]    canceled_words,

  output logic [$clog2(DEPTH):0]    count,
  output logic [WIDTH-1:0]          word0,
  output logic [WIDTH-1:0]          word1,
  input  logic [1:0]                pop
);

  localparam int ABITS = $clog2(DEPTH);
  localparam int ROWS  = DEPTH / 2;
  localparam int RBITS = ABITS - 1;

  logic [ABITS:0]   write_pointer;
  logic [ABITS:0]   commit_pointer;
  logic [ABITS:0]   read_pointer;
  logic [ABITS:0]   write_base;
  logic [ABITS:0]   pending;
  logic [ABITS:0]   open_words;
  logic [ABITS:0]   write_next;
  logic [WIDTH-1:0] storage_input;
  logic [WIDTH-1:0] even_bank [ROWS];
  logic [WIDTH-1:0] odd_bank [ROWS];
  logic [ABITS:0]   whole_words;
  logic [ABITS:0]   stored_words;
  logic [ABITS:0]   count_after [3];
  logic [ABITS:0]   stored_after [3];
  logic [ABITS:0]   read_after [3];
  logic [RBITS-1:0] even_after [3];
  logic [1:0]       taken_words;
  logic [RBITS-1:0] even_row;
  logic [RBITS-1:0] odd_row;
  logic             word0_odd;
  logic             word1_even;
  logic [WIDTH-1:0] even_word;
  logic [WIDTH-1:0] odd_word;

  // restart at the last whole packet on cancel; a new packet may start in the same cycle
  assign write_base = cancel ? commit_pointer : write_pointer;
  assign write_next = write_base + {{ABITS{1'b0}}, push};

  // count open and whole words in registers
  assign open_words     = (cancel ? '0 : pending) + {{ABITS{1'b0}}, push};
  assign canceled_words = cancel ? pending : '0;
  assign whole_words    = commit ? count + open_words : count;
  assign stored_words   = count + open_words;

  // Prepare every outcome of a pop ahead of it and let the pop only select,
  // because the pop comes late in the cycle from the link's decisions.
  always_comb begin
    for (int taken = 0; taken < 3; taken++) begin
      count_after[taken]  = whole_words - (ABITS + 1)'(taken);
      stored_after[taken] = stored_words - (ABITS + 1)'(taken);
      read_after[taken]   = read_pointer + (ABITS + 1)'(taken);
      even_after[taken]   = read_after[taken][ABITS-1:1] + {{(RBITS-1){1'b0}}, read_after[taken][0]};
    end
  end

  assign taken_words = pop[1] ? 2'd2 : {1'b0, pop[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      count   <= '0;
      stored  <= '0;
    end else begin
      pending <= commit ? '0 : open_words;
      count   <= count_after[taken_words];
      stored  <= stored_after[taken_words];
    end
  end

  // move pointers, with the head's bank rows kept in registers for a short read path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      read_pointer   <= '0;
      even_row       <= '0;
      odd_row        <= '0;
      word0_odd      <= 1'b0;
      word1_even     <= 1'b0;
    end else begin
      write_pointer <= write_next;

      if (commit) begin
        commit_pointer <= write_next;
      end

      read_pointer <= read_after[taken_words];
      even_row     <= even_after[taken_words];
      odd_row      <= read_after[taken_words][ABITS-1:1];
      word0_odd    <= read_after[taken_words][0];
      word1_even   <= read_after[taken_words][0];
    end
  end

  // clear storage during reset through the shared write bus
  assign storage_input = rst_n ? push_data : '0;

  // write one word on its own gated clock
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic             even_enable;
    logic             odd_enable;
    logic             even_clock;
    logic             odd_clock;
    logic [WIDTH-1:0] even_value;
    logic [WIDTH-1:0] odd_value;

    assign even_enable = !rst_n | (push & (write_base[ABITS-1:0] == {row[RBITS-1:0], 1'b0}));
    assign odd_enable  = !rst_n | (push & (write_base[ABITS-1:0] == {row[RBITS-1:0], 1'b1}));

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_enable),
      .test_enable (scan_en),
      .gated_clock (even_clock)
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_enable),
      .test_enable (scan_en),
      .gated_clock (odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_value <= storage_input;
    end

    always_ff @(posedge odd_clock) begin
      odd_value <= storage_input;
    end

    assign even_bank[row] = even_value;
    assign odd_bank[row]  = odd_value;
  end

  // read both banks, the even one a row ahead when the head is odd
  assign even_word = even_bank[even_row];
  assign odd_word  = odd_bank[odd_row];

  // Order the two words by head parity. Each word has its own copy of the
  // parity bit, so that the wide select stays off the pointer.
  assign word0 = word0_odd ? odd_word : even_word;
  assign word1 = word1_even ? even_word : odd_word;

endmodule
