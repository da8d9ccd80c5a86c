// Lane framer

module lane_framer
  import lane_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,

  input  logic [1:0]       in_valid,
  input  logic [1:0][1:0]  in_kind,
  input  logic [1:0][15:0] in_body,
  input  logic [1:0][15:0] in_keystream,

  output slot_t            slot,

  output logic [1:0]       syn_valid,
  output logic [1:0]       syn_first,
  output logic [1:0]       syn_last,
  output logic [31:0]      syn_data,
  output logic [5:0]       syn_codeword,
  output logic             syn_abort,

  output logic             allocate,
  output logic [2:0]       allocate_codeword,
  output logic             framing_error,
  output logic [2:0]       framing_codeword
);

  localparam logic [6:0] LAST_POSITION = 7'(CODEWORD_CHARS - 1);

  logic       framed;
  logic [6:0] position;
  logic [2:0] codeword;
  logic [3:0] tag;

  logic       framed_next;
  logic [6:0] position_next;
  logic [2:0] codeword_next;
  logic [3:0] tag_next;

  slot_t      slot_next;
  logic [1:0] first_next;
  logic [1:0] last_next;
  logic       error_next;
  logic [2:0] error_codeword_next;

  logic [1:0] control;
  logic [1:0] data;
  logic [1:0] reset_code;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      control[i]    = in_valid[i] && in_kind[i] == KIND_CONTROL;
      data[i]       = in_valid[i] && in_kind[i] != KIND_CONTROL;
      reset_code[i] = in_body[i] == CODE_SR;
    end
  end

  // Walk the two characters in order. The position compares are made on
  // the held state, so the second character only selects among them.
  logic       at_zero;
  logic       at_last;
  logic       before_last;
  logic [6:0] position_plus_one;
  logic [6:0] position_plus_two;

  assign at_zero           = position == 7'd0;
  assign at_last           = position == LAST_POSITION;
  assign before_last       = position == LAST_POSITION - 7'd1;
  assign position_plus_one = position + 7'd1;
  assign position_plus_two = position + 7'd2;

  logic       framed_first;
  logic [6:0] position_first;
  logic [2:0] codeword_first;
  logic       zero_first;
  logic       last_first;
  logic       error_first;
  logic       error_second;

  always_comb begin
    slot_next       = '0;
    slot_next.tag   = tag;
    slot_next.valid = in_valid;
    first_next      = 2'b00;
    last_next       = 2'b00;

    for (int i = 0; i < 2; i++) begin
      slot_next.kind[i]  = in_valid[i] ? in_kind[i] : KIND_DATA;
      slot_next.value[i] = in_valid[i] ? in_body[i] : 16'h0000;
    end

    // A control character inside a codeword breaks framing, and only an SR
    // frames again. An SR that breaks a codeword frames at once, since it
    // also reloads the descrambler.
    error_first    = control[0] && framed && !at_zero;
    framed_first   = framed;
    position_first = position;
    codeword_first = codeword;
    zero_first     = at_zero;
    last_first     = at_last;
    if (error_first) begin
      framed_first   = reset_code[0];
      position_first = 7'd0;
      codeword_first = codeword + 3'd1;
      zero_first     = 1'b1;
      last_first     = 1'b0;
    end else if (control[0] && reset_code[0]) begin
      framed_first = 1'b1;
    end else if (data[0] && framed) begin
      slot_next.framed[0]   = 1'b1;
      slot_next.codeword[0] = codeword;
      slot_next.position[0] = position;
      slot_next.value[0]    = in_body[0] ^ in_keystream[0];
      first_next[0]         = at_zero;
      last_next[0]          = at_last;
      position_first        = at_last ? 7'd0 : position_plus_one;
      codeword_first        = at_last ? codeword + 3'd1 : codeword;
      zero_first            = at_last;
      last_first            = !at_last && before_last;
    end

    error_second  = control[1] && framed_first && !zero_first;
    framed_next   = framed_first;
    position_next = position_first;
    codeword_next = codeword_first;
    if (error_second) begin
      framed_next   = reset_code[1];
      position_next = 7'd0;
      codeword_next = codeword_first + 3'd1;
    end else if (control[1] && reset_code[1]) begin
      framed_next = 1'b1;
    end else if (data[1] && framed_first) begin
      slot_next.framed[1]   = 1'b1;
      slot_next.codeword[1] = codeword_first;
      slot_next.position[1] = position_first;
      slot_next.value[1]    = in_body[1] ^ in_keystream[1];
      first_next[1]         = zero_first;
      last_next[1]          = last_first;
      if (last_first) begin
        position_next = 7'd0;
        codeword_next = codeword_first + 3'd1;
      end else if (error_first || (data[0] && framed && at_last)) begin
        position_next = 7'd1;
      end else if (data[0] && framed) begin
        position_next = position_plus_two;
      end else begin
        position_next = position_plus_one;
      end
    end

    error_next          = error_first || error_second;
    error_codeword_next = error_first ? codeword : codeword_first;
    tag_next            = tag + {3'd0, data[0]} + {3'd0, data[1]};
  end

  // hold framing state
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      framed   <= 1'b0;
      position <= 7'd0;
      codeword <= 3'd0;
      tag      <= 4'd0;
    end else begin
      framed   <= framed_next;
      position <= position_next;
      codeword <= codeword_next;
      tag      <= tag_next;
    end
  end

  // Register the slot and the syndrome stream. The abort drops the codeword
  // before the first character of the cycle, so a broken codeword's own
  // character in slot 0 is not sent with it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot              <= '0;
      syn_valid         <= 2'b00;
      syn_first         <= 2'b00;
      syn_last          <= 2'b00;
      syn_data          <= 32'h0;
      syn_codeword      <= 6'd0;
      syn_abort         <= 1'b0;
      allocate          <= 1'b0;
      allocate_codeword <= 3'd0;
      framing_error     <= 1'b0;
      framing_codeword  <= 3'd0;
    end else begin
      slot              <= slot_next;
      syn_valid         <= slot_next.framed & {1'b1, !error_second};
      syn_first         <= first_next & {1'b1, !error_second};
      syn_last          <= last_next & {1'b1, !error_second};
      syn_data          <= {slot_next.value[1], slot_next.value[0]};
      syn_codeword      <= {slot_next.codeword[1], slot_next.codeword[0]};
      syn_abort         <= error_next;
      allocate          <= |first_next;
      allocate_codeword <= first_next[1] ? slot_next.codeword[1] : slot_next.codeword[0];
      framing_error     <= error_next;
      framing_codeword  <= error_codeword_next;
    end
  end

endmodule
