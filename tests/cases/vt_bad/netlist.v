// Hand-written netlist with three SLVT cells in four, which vt_share.py must fail
module vt_bad (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_second (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_SL u_third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_out (.A(n3), .Y(y));
endmodule
