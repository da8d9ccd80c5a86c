// Lane splicer

module lane_splicer (
  input  logic             clk_core,
  input  logic             rst_core_n,

  input  logic [1:0]       in_spliceable,
  input  logic [1:0][15:0] in_value,

  input  logic [1:0]       use_decision,
  input  logic [1:0][1:0]  use_place,
  input  logic [1:0]       dropped,
  input  logic [1:0]       missing,
  input  logic [3:0][1:0]  window_mask,
  input  logic [3:0][15:0] window_data,

  output logic [1:0][15:0] out_value,
  output logic [1:0]       decision_stale,
  output logic [1:0]       decision_missing
);

  logic [1:0][15:0] value_next;

  // replace the masked bytes of spliceable characters
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [1:0]  mask;
      logic [15:0] data;
      mask          = window_mask[use_place[i]];
      data          = window_data[use_place[i]];
      value_next[i] = in_value[i];
      if (use_decision[i] && in_spliceable[i] && mask[1]) begin
        value_next[i][15:8] = data[15:8];
      end
      if (use_decision[i] && in_spliceable[i] && mask[0]) begin
        value_next[i][7:0] = data[7:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      out_value        <= '0;
      decision_stale   <= 2'b00;
      decision_missing <= 2'b00;
    end else begin
      out_value        <= value_next;
      decision_stale   <= dropped;
      decision_missing <= missing;
    end
  end

endmodule
