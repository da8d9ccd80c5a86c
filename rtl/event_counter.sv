// Saturating event counter

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  events,
  input  logic        clear,
  output logic [15:0] value
);

  logic [16:0] sum;

  // add the events, then clear or saturate
  assign sum = {1'b0, value} + {15'd0, events};

  // count from zero in the clearing cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= {14'd0, events};
    end else if (sum[16]) begin
      value <= 16'hFFFF;
    end else begin
      value <= sum[15:0];
    end
  end

endmodule
