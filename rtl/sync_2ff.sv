// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage;

  // sample twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 1'b0;
      q     <= 1'b0;
    end else begin
      stage <= d;
      q     <= stage;
    end
  end

endmodule
