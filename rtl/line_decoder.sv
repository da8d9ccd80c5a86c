// 16b18b character decoder

module line_decoder
  import lane_pkg::*;
(
  input  logic [17:0] character,
  output logic [1:0]  kind,
  output logic [15:0] body
);

  logic [1:0]  header;
  logic [15:0] received;
  logic [15:0] inverted;
  logic        plain_code;
  logic        inverted_code;

  assign header   = character[17:16];
  assign received = character[15:0];
  assign inverted = ~character[15:0];

  // match both forms of the control codes
  assign plain_code    = (received == CODE_SR) | (received == CODE_SSB) | (received == CODE_GAP);
  assign inverted_code = (inverted == CODE_SR) | (inverted == CODE_SSB) | (inverted == CODE_GAP);

  // split data, control and violations by header
  always_comb begin
    kind = KIND_DATA;
    body = received;
    case (header)
      2'b01: begin
        kind = KIND_DATA;
        body = received;
      end
      2'b10: begin
        kind = KIND_DATA;
        body = inverted;
      end
      2'b00: begin
        kind = plain_code ? KIND_CONTROL : KIND_VIOLATE00;
        body = received;
      end
      default: begin
        kind = inverted_code ? KIND_CONTROL : KIND_VIOLATE11;
        body = inverted_code ? inverted : received;
      end
    endcase
  end

endmodule
