// Saturating event counter

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  events,
  input  logic        clear,
  output logic [15:0] value
);

  logic [16:0] sum;
  logic [15:0] base;

  // count from zero in the clearing cycle
  assign base = clear ? 16'd0 : value;
  assign sum  = {1'b0, base} + {15'd0, events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (sum[16]) begin
      value <= 16'hFFFF;
    end else begin
      value <= sum[15:0];
    end
  end

endmodule
