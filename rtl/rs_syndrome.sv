// RS syndrome accumulator

module rs_syndrome
  import gf256_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [1:0]  in_valid,
  input  logic [1:0]  in_first,
  input  logic [1:0]  in_last,
  input  logic [31:0] in_data,
  input  logic [5:0]  in_cw_id,
  input  logic        in_abort,
  output logic        syn_valid,
  output logic [79:0] syn,
  output logic [2:0]  syn_cw_id
);

  logic [7:0] accumulator [RS_PARITY];
  logic [7:0] slot0_result [RS_PARITY];
  logic [7:0] slot1_result [RS_PARITY];
  logic       active;

  // qualify the slot flags
  logic first0;
  logic first1;
  logic last0;
  logic last1;
  assign first0 = in_valid[0] & in_first[0];
  assign first1 = in_valid[1] & in_first[1];
  assign last0 = in_valid[0] & in_last[0];
  assign last1 = in_valid[1] & in_last[1];

  // select the terms of the Horner step
  logic use_acc_by4;
  logic use_acc_by2;
  logic use_acc;
  logic use_pair0_by2;
  logic use_pair0;
  logic use_pair1;
  logic keep_acc0;
  assign use_acc_by4 = in_valid[0] & in_valid[1] & ~in_first[0] & ~in_first[1] & ~in_last[0];
  assign use_acc_by2 = (in_valid[0] & ~in_first[0] & ~in_valid[1]) | (~in_valid[0] & in_valid[1] & ~in_first[1]);
  assign use_acc = ~in_valid[0] & ~in_valid[1];
  assign use_pair0_by2 = in_valid[0] & in_valid[1] & ~in_first[1] & ~in_last[0];
  assign use_pair0 = in_valid[0] & ~in_valid[1];
  assign use_pair1 = in_valid[1];
  assign keep_acc0 = ~in_first[0];

  // evaluate each syndrome at alpha^j, two symbols a character
  for (genvar j = 0; j < RS_PARITY; j++) begin : g_syndrome
    logic [7:0] pair0;
    logic [7:0] pair1;
    logic [7:0] acc_term;
    logic [7:0] acc_by2_term;
    logic [7:0] acc_by4_term;
    logic [7:0] pair0_by2_term;

    assign pair0 = gf_scale(in_data[15:8], j) ^ in_data[7:0];
    assign pair1 = gf_scale(in_data[31:24], j) ^ in_data[23:16];
    assign acc_term = use_acc ? accumulator[j] : 8'h00;
    assign acc_by2_term = use_acc_by2 ? gf_scale(accumulator[j], 2 * j) : 8'h00;
    assign acc_by4_term = use_acc_by4 ? gf_scale(accumulator[j], 4 * j) : 8'h00;
    assign pair0_by2_term = use_pair0_by2 ? gf_scale(in_data[15:8], 3 * j) ^ gf_scale(in_data[7:0], 2 * j) : 8'h00;

    // close a codeword in slot 0
    assign slot0_result[j] = (keep_acc0 ? gf_scale(accumulator[j], 2 * j) : 8'h00) ^ pair0;

    // run through both slots
    assign slot1_result[j] = acc_term ^ acc_by2_term ^ acc_by4_term ^ pair0_by2_term
                           ^ (use_pair0 ? pair0 : 8'h00) ^ (use_pair1 ? pair1 : 8'h00);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        accumulator[j] <= 8'h00;
      end else begin
        accumulator[j] <= slot1_result[j];
      end
    end
  end

  // track the codeword in progress
  logic active_before0;
  logic active_before1;
  logic active_after1;
  logic complete0;
  logic complete1;
  assign active_before0 = active & ~in_abort;
  assign active_before1 = first0 | (active_before0 & ~last0);
  assign active_after1 = first1 | (active_before1 & ~last1);
  assign complete0 = last0 & (first0 | active_before0);
  assign complete1 = last1 & (first1 | active_before1);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active <= 1'b0;
    end else begin
      active <= active_after1;
    end
  end

  // register the finished syndromes
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      syn_valid <= 1'b0;
      syn <= '0;
      syn_cw_id <= 3'd0;
    end else begin
      syn_valid <= complete0 | complete1;
      if (last0) begin
        for (int j = 0; j < RS_PARITY; j++) begin
          syn[8*j +: 8] <= slot0_result[j];
        end
        syn_cw_id <= in_cw_id[2:0];
      end else if (last1) begin
        for (int j = 0; j < RS_PARITY; j++) begin
          syn[8*j +: 8] <= slot1_result[j];
        end
        syn_cw_id <= in_cw_id[5:3];
      end
    end
  end

endmodule
