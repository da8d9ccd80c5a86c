// RS parity regenerator

module rs_encoder
  import gf256_pkg::*;
#(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic [1:0]              in_valid,
  input  logic [1:0]              in_first,
  input  logic [1:0]              in_parity,
  input  logic [1:0]              in_regen,
  input  logic [31:0]             in_data,
  input  logic [2*SIDE_WIDTH-1:0] in_side,
  output logic [1:0]              out_valid,
  output logic [31:0]             out_data,
  output logic [2*SIDE_WIDTH-1:0] out_side
);

  localparam logic [8*RS_PARITY+7:0] GENERATOR = rs_generator();

  // pick one state symbol
  function automatic logic [7:0] pick_row(input logic [7:0] state [RS_PARITY], input int row);
    logic [7:0] picked;
    picked = 8'h00;
    for (int i = 0; i < RS_PARITY; i++) begin
      if (i == row) begin
        picked = state[i];
      end
    end
    return picked;
  endfunction

  // Feeding n symbols shifts the state up n places and adds, for each symbol
  // u_k, a constant multiple of u_k + p[9-k]. This gives those constants.
  function automatic logic [7:0] input_coefficient(input int symbols, input int row, input int position);
    logic [7:0] state [RS_PARITY];
    logic [7:0] feedback;
    for (int i = 0; i < RS_PARITY; i++) begin
      state[i] = 8'h00;
    end
    for (int n = 0; n < symbols; n++) begin
      feedback = state[RS_PARITY - 1] ^ (n == position ? 8'h01 : 8'h00);
      for (int i = RS_PARITY - 1; i > 0; i--) begin
        state[i] = state[i - 1] ^ gf_mul(feedback, GENERATOR[8*i +: 8]);
      end
      state[0] = gf_mul(feedback, GENERATOR[7:0]);
    end
    return pick_row(state, row);
  endfunction

  // classify the characters
  logic payload0;
  logic payload1;
  logic parity0;
  logic parity1;
  assign payload0 = in_valid[0] & ~in_parity[0];
  assign payload1 = in_valid[1] & ~in_parity[1];
  assign parity0 = in_valid[0] & in_parity[0];
  assign parity1 = in_valid[1] & in_parity[1];

  // Slot 1 payload after slot 0 parity can only open the next codeword, so it
  // restarts the state like a first character. A first character in slot 1
  // drops slot 0, which then ends a cut codeword.
  typedef enum logic [2:0] {
    STEP_HOLD,
    STEP_FEED4,
    STEP_FEED2,
    STEP_FEED2_SHIFT2,
    STEP_SHIFT2,
    STEP_SHIFT4
  } step_t;

  step_t step_now;
  logic  restart_now;
  logic  use_slot1_now;

  always_comb begin
    step_now = STEP_HOLD;
    restart_now = 1'b0;
    use_slot1_now = 1'b0;
    if (payload0 && payload1 && !in_first[1]) begin
      step_now = STEP_FEED4;
      restart_now = in_first[0];
    end else if (payload1 && in_first[1]) begin
      step_now = STEP_FEED2;
      restart_now = 1'b1;
      use_slot1_now = 1'b1;
    end else if (payload0 && parity1) begin
      step_now = STEP_FEED2_SHIFT2;
      restart_now = in_first[0];
    end else if (payload0) begin
      step_now = STEP_FEED2;
      restart_now = in_first[0];
    end else if (payload1) begin
      step_now = STEP_FEED2;
      restart_now = in_first[1] | parity0;
      use_slot1_now = 1'b1;
    end else if (parity0 && parity1) begin
      step_now = STEP_SHIFT4;
    end else if (parity0 || parity1) begin
      step_now = STEP_SHIFT2;
    end
  end

  // register the input stage
  step_t                   step;
  logic                    restart;
  logic                    use_slot1;
  logic [1:0]              valid;
  logic [1:0]              parity;
  logic [1:0]              regen;
  logic [31:0]             data;
  logic [2*SIDE_WIDTH-1:0] side;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      step <= STEP_HOLD;
      restart <= 1'b0;
      use_slot1 <= 1'b0;
      valid <= 2'b00;
      parity <= 2'b00;
      regen <= 2'b00;
      data <= 32'd0;
      side <= '0;
    end else begin
      step <= step_now;
      restart <= restart_now;
      use_slot1 <= use_slot1_now;
      valid <= in_valid;
      parity <= in_parity;
      regen <= in_regen;
      data <= in_data;
      side <= in_side;
    end
  end

  // feed two or four symbols into the parity state
  logic [7:0] state [RS_PARITY];
  logic [7:0] base [RS_PARITY];
  logic [7:0] quad [4];
  logic [7:0] pair [2];
  logic [7:0] after_two [RS_PARITY];
  logic [7:0] after_four [RS_PARITY];
  logic [7:0] state_next [RS_PARITY];

  assign quad[0] = data[15:8];
  assign quad[1] = data[7:0];
  assign quad[2] = data[31:24];
  assign quad[3] = data[23:16];
  assign pair[0] = use_slot1 ? data[31:24] : data[15:8];
  assign pair[1] = use_slot1 ? data[23:16] : data[7:0];

  // clear the state for a first character
  logic [7:0] base_up_two [RS_PARITY];
  logic [7:0] base_up_four [RS_PARITY];

  always_comb begin
    for (int i = 0; i < RS_PARITY; i++) begin
      base[i] = restart ? 8'h00 : state[i];
    end
    for (int i = 0; i < RS_PARITY; i++) begin
      base_up_two[i] = i >= 2 ? base[i - 2] : 8'h00;
      base_up_four[i] = i >= 4 ? base[i - 4] : 8'h00;
    end
  end

  // A symbol and the state symbol leaving the top enter only as their sum.
  for (genvar i = 0; i < RS_PARITY; i++) begin : g_feed
    logic [7:0] two_term [2];
    logic [7:0] four_term [4];

    for (genvar k = 0; k < 2; k++) begin : g_two
      localparam logic [7:0] COEFFICIENT = input_coefficient(2, i, k);
      assign two_term[k] = gf_mul(pair[k] ^ base[RS_PARITY - 1 - k], COEFFICIENT);
    end

    for (genvar k = 0; k < 4; k++) begin : g_four
      localparam logic [7:0] COEFFICIENT = input_coefficient(4, i, k);
      assign four_term[k] = gf_mul(quad[k] ^ base[RS_PARITY - 1 - k], COEFFICIENT);
    end

    assign after_two[i] = base_up_two[i] ^ two_term[0] ^ two_term[1];
    assign after_four[i] = base_up_four[i] ^ four_term[0] ^ four_term[1] ^ four_term[2] ^ four_term[3];
  end

  // choose the next state
  always_comb begin
    for (int i = 0; i < RS_PARITY; i++) begin
      case (step)
        STEP_FEED4: state_next[i] = after_four[i];
        STEP_FEED2: state_next[i] = after_two[i];
        STEP_FEED2_SHIFT2: state_next[i] = i >= 2 ? after_two[i - 2] : 8'h00;
        STEP_SHIFT2: state_next[i] = i >= 2 ? state[i - 2] : 8'h00;
        STEP_SHIFT4: state_next[i] = i >= 4 ? state[i - 4] : 8'h00;
        default: state_next[i] = state[i];
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int i = 0; i < RS_PARITY; i++) begin
        state[i] <= 8'h00;
      end
    end else begin
      for (int i = 0; i < RS_PARITY; i++) begin
        state[i] <= state_next[i];
      end
    end
  end

  // pick the fresh parity of each slot
  logic [15:0] fresh0;
  logic [15:0] fresh1;

  always_comb begin
    fresh0 = {state[RS_PARITY - 1], state[RS_PARITY - 2]};
    if (step == STEP_FEED2_SHIFT2) begin
      fresh1 = {after_two[RS_PARITY - 1], after_two[RS_PARITY - 2]};
    end else if (valid[0]) begin
      fresh1 = {state[RS_PARITY - 3], state[RS_PARITY - 4]};
    end else begin
      fresh1 = fresh0;
    end
  end

  // register the output stage
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      out_valid <= 2'b00;
      out_data <= 32'd0;
      out_side <= '0;
    end else begin
      out_valid <= valid;
      out_data[15:0] <= valid[0] && parity[0] && regen[0] ? fresh0 : data[15:0];
      out_data[31:16] <= valid[1] && parity[1] && regen[1] ? fresh1 : data[31:16];
      out_side <= side;
    end
  end

endmodule
