// GF(2^8) arithmetic and RS code constants

package gf256_pkg;

  // field x^8 + x^4 + x^3 + x^2 + 1, alpha = 0x02
  localparam logic [7:0] FIELD_POLY_LOW = 8'h1D;

  // RS(198,188), t = 5, generator roots alpha^0 to alpha^9
  localparam int RS_N = 198;
  localparam int RS_PARITY = 10;
  localparam int RS_T = 5;

  // multiply two elements
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLY_LOW : 8'h00);
    end
    return product;
  endfunction

  // alpha to a power, for constants
  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] power;
    logic [7:0] square;
    logic [7:0] bits;
    bits = 8'(exponent % 255);
    power = 8'h01;
    square = 8'h02;
    for (int i = 0; i < 8; i++) begin
      if (bits[i]) begin
        power = gf_mul(power, square);
      end
      square = gf_mul(square, square);
    end
    return power;
  endfunction

  // multiply by a constant power of alpha
  function automatic logic [7:0] gf_scale(input logic [7:0] a, input int exponent);
    return gf_mul(a, gf_alpha_power(exponent));
  endfunction

  // generator polynomial, coefficient of x^i in bits 8i+7:8i
  function automatic logic [8*RS_PARITY+7:0] rs_generator();
    logic [8*RS_PARITY+7:0] poly;
    poly = '0;
    poly[7:0] = 8'h01;
    for (int root = 0; root < RS_PARITY; root++) begin
      for (int i = RS_PARITY; i > 0; i--) begin
        poly[8*i +: 8] = poly[8*(i-1) +: 8] ^ gf_mul(poly[8*i +: 8], gf_alpha_power(root));
      end
      poly[7:0] = gf_mul(poly[7:0], gf_alpha_power(root));
    end
    return poly;
  endfunction

endpackage
