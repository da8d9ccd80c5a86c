// Lane corrector

module lane_corrector #(
  parameter bit ONE_CODEWORD = 1'b0
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic [1:0]           in_framed,
  input  logic [1:0][2:0]      in_codeword,
  input  logic [1:0][6:0]      in_position,
  input  logic [7:0][4:0][7:0] error_position,
  input  logic [7:0][4:0][7:0] error_value,
  output logic [1:0][15:0]     correction
);

  logic [1:0][4:0][7:0] entry_position;
  logic [1:0][4:0][7:0] entry_value;
  logic [1:0][15:0]     correction_next;

  // select each character's codeword, or one for both
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [2:0] entry;
      entry             = ONE_CODEWORD ? in_codeword[0] : in_codeword[i];
      entry_position[i] = error_position[entry];
      entry_value[i]    = error_value[entry];
    end
  end

  // Look up both symbols of each character. The high byte is the even
  // symbol position.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      correction_next[i] = 16'h0000;
      for (int j = 0; j < 5; j++) begin
        if (in_framed[i] && entry_position[i][j] == {in_position[i], 1'b0}) begin
          correction_next[i][15:8] = correction_next[i][15:8] | entry_value[i][j];
        end
        if (in_framed[i] && entry_position[i][j] == {in_position[i], 1'b1}) begin
          correction_next[i][7:0] = correction_next[i][7:0] | entry_value[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      correction <= '0;
    end else begin
      correction <= correction_next;
    end
  end

endmodule
