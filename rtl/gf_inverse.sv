// GF(2^8) inverse through GF(16)

module gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // The inverse is taken in GF(16)[y]/(y^2 + y + 15), GF(16) = GF(2)[x]/(x^4 + x + 1),
  // where z = 0x2B is a root of 0x11D. Entry i of each table is the image of bit i.
  localparam logic [7:0][7:0] TO_COMPOSITE = {8'h16, 8'h48, 8'hC1, 8'h32, 8'h21, 8'h40, 8'h2B, 8'h01};
  localparam logic [7:0][7:0] TO_POLYNOMIAL = {8'h25, 8'h04, 8'h09, 8'h57, 8'h44, 8'h99, 8'h4E, 8'h01};
  localparam logic [3:0] NU = 4'hF;

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = 4'h0;
    shifted = a;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'h3 : 4'h0);
    end
    return product;
  endfunction

  function automatic logic [7:0] change_basis(input logic [7:0] a, input logic [7:0][7:0] columns);
    logic [7:0] result;
    result = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (a[i]) begin
        result = result ^ columns[i];
      end
    end
    return result;
  endfunction

  // map into the composite field
  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  assign composite = change_basis(value, TO_COMPOSITE);
  assign high = composite[7:4];
  assign low = composite[3:0];

  // invert the norm in GF(16) as its 14th power
  logic [3:0] norm;
  logic [3:0] norm_square;
  logic [3:0] norm_fourth;
  logic [3:0] norm_eighth;
  logic [3:0] norm_inverse;
  assign norm = gf16_mul(gf16_mul(high, high), NU) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
  assign norm_square = gf16_mul(norm, norm);
  assign norm_fourth = gf16_mul(norm_square, norm_square);
  assign norm_eighth = gf16_mul(norm_fourth, norm_fourth);
  assign norm_inverse = gf16_mul(gf16_mul(norm_square, norm_fourth), norm_eighth);

  // scale the conjugate and map back
  assign inverse = change_basis({gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)}, TO_POLYNOMIAL);

endmodule
