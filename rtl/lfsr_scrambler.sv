// Scrambler keystream

module lfsr_scrambler (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [1:0]       lane_index,
  input  logic [1:0]       advance,
  input  logic [1:0]       load,
  output logic [1:0][15:0] keystream
);

  logic [15:0] state;
  logic [15:0] after_first;
  logic [15:0] after_second;

  // Move the sequence on by 16 bits. Bit 15 of a word is its oldest bit.
  function automatic logic [15:0] step(input logic [15:0] word);
    logic [31:0] sequence_bits;
    logic [15:0] next_word;
    for (int n = 0; n < 16; n++) begin
      sequence_bits[n] = word[15 - n];
    end
    for (int n = 16; n < 32; n++) begin
      sequence_bits[n] = sequence_bits[n - 11] ^ sequence_bits[n - 12] ^ sequence_bits[n - 13] ^ sequence_bits[n - 16];
    end
    for (int n = 0; n < 16; n++) begin
      next_word[15 - n] = sequence_bits[16 + n];
    end
    return next_word;
  endfunction

  // pick the seed of the lane index and the word after it
  logic [15:0] seed;
  logic [15:0] seed_once;

  always_comb begin
    case (lane_index)
      2'd0: begin
        seed      = 16'hFFFF;
        seed_once = step(16'hFFFF);
      end
      2'd1: begin
        seed      = 16'hC3A5;
        seed_once = step(16'hC3A5);
      end
      2'd2: begin
        seed      = 16'h5A3C;
        seed_once = step(16'h5A3C);
      end
      default: begin
        seed      = 16'h1234;
        seed_once = step(16'h1234);
      end
    endcase
  end

  // Step the state ahead of the character decode, then pick.
  logic [15:0] state_once;
  logic [15:0] state_twice;

  assign state_once  = step(state);
  assign state_twice = step(state_once);

  always_comb begin
    if (load[0]) begin
      after_first = seed;
    end else if (advance[0]) begin
      after_first = state_once;
    end else begin
      after_first = state;
    end

    keystream[0] = state;
    keystream[1] = after_first;

    if (load[1]) begin
      after_second = seed;
    end else if (advance[1] && load[0]) begin
      after_second = seed_once;
    end else if (advance[1] && advance[0]) begin
      after_second = state_twice;
    end else if (advance[1]) begin
      after_second = state_once;
    end else begin
      after_second = after_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= 16'h0000;
    end else begin
      state <= after_second;
    end
  end

endmodule
