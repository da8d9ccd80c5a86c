// Netlist with a withdrawn 256x64 SRAM
module buffer_old (
  input  wire        clk,
  input  wire [7:0]  address,
  output wire [63:0] data
);
  fakeram_256x64 u_macro (
    .clk      (clk),
    .addr_in  (address),
    .rd_out   (data)
  );
endmodule
