// Lane types

package lane_pkg;

  // character kinds as held in a buffer slot
  localparam logic [1:0] KIND_DATA      = 2'd0;
  localparam logic [1:0] KIND_CONTROL   = 2'd1;
  localparam logic [1:0] KIND_VIOLATE00 = 2'd2;
  localparam logic [1:0] KIND_VIOLATE11 = 2'd3;

  // control codes
  localparam logic [15:0] CODE_SR  = 16'h3C5A;
  localparam logic [15:0] CODE_SSB = 16'hC3A5;
  localparam logic [15:0] CODE_GAP = 16'h55AA;

  // codeword layout in characters
  localparam int CODEWORD_CHARS = 99;
  localparam int PAYLOAD_CHARS  = 94;

  // One buffer slot fills a 64-bit macro word. Index 1 of each pair is the
  // second character of the cycle. The value is the payload of a framed
  // data character, the received body of an unframed one and the code of a
  // control character.
  typedef struct packed {
    logic [3:0]       tag;
    logic [1:0]       valid;
    logic [1:0]       framed;
    logic [1:0][2:0]  codeword;
    logic [1:0][6:0]  position;
    logic [1:0][1:0]  kind;
    logic [1:0][15:0] value;
  } slot_t;

endpackage
