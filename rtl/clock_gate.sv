// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Use the kit's integrated clock gate so that synthesis keeps it whole and
  // its latch is timed as part of the cell. Simulation and lint take the
  // cell's model from the kit's Verilog library.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
