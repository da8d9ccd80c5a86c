// GF(2^8) inverse testbench

module gf_inverse_tb;
  import rs_tb_pkg::*;

  logic [7:0] value;
  logic [7:0] inverse;
  int         failures = 0;

  gf_inverse u_inverse (
    .value   (value),
    .inverse (inverse)
  );

  // check every element, zero included
  initial begin
    init_tables();
    for (int a = 0; a < 256; a++) begin
      value = 8'(a);
      #1;
      if (a == 0 && inverse != 8'h00) begin
        failures++;
        $display("FAIL inverse of 00 is %02x", inverse);
      end
      if (a != 0 && mul(value, inverse) != 8'h01) begin
        failures++;
        $display("FAIL inverse of %02x is %02x", value, inverse);
      end
    end
    $display("  checked 256 elements");
    if (failures == 0) begin
      $display("PASS gf_inverse_tb");
    end else begin
      $display("FAIL gf_inverse_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
