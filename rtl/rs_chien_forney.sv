// RS Chien search and Forney error values

module rs_chien_forney
  import gf256_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         start,
  input  logic [47:0]  lambda,
  input  logic [39:0]  omega,
  input  logic [2:0]   lambda_degree,
  input  logic         degree_fail,
  input  logic [2:0]   cw_id,
  output logic         group_valid,
  output logic [7:0]   group_base,
  output logic [15:0]  group_error,
  output logic [127:0] group_value,
  output logic [2:0]   group_cw_id,
  output logic         verdict_valid,
  output logic         verdict_uncorr,
  output logic         verdict_corrected,
  output logic [2:0]   verdict_cw_id
);

  localparam int WIDTH = 16;
  localparam int GROUPS = (RS_N + WIDTH - 1) / WIDTH;
  localparam int SLOTS = RS_T;

  // Position i is tested at alpha^(i + 58), the inverse of its locator alpha^(197 - i).
  localparam int OFFSET = 255 - (RS_N - 1);

  // The riBM evaluator carries a factor X^-10, so its term i is tested at power i + 10.
  localparam int SHIFT = 2 * RS_T;

  // hold the locator facts for the verdict
  logic [2:0] degree_held;
  logic       fail_held;
  logic [2:0] cw_id_held;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      degree_held <= 3'd0;
      fail_held <= 1'b0;
      cw_id_held <= 3'd0;
    end else if (start) begin
      degree_held <= lambda_degree;
      fail_held <= degree_fail;
      cw_id_held <= cw_id;
    end
  end

  // step the coefficients one group at a time
  logic       searching;
  logic [3:0] group_index;
  logic [7:0] locator_base [RS_T + 1];
  logic [7:0] evaluator [RS_T];
  logic       evaluating;
  logic [3:0] group_now;
  logic [7:0] locator_now [RS_T + 1];
  logic       eval_valid;

  assign evaluating = start | searching;
  assign group_now = start ? 4'd0 : group_index;

  for (genvar j = 0; j <= RS_T; j++) begin : g_locator_step
    localparam logic [7:0] FIRST = gf_alpha_power(OFFSET * j);
    localparam logic [7:0] STEP = gf_alpha_power(WIDTH * j);

    assign locator_now[j] = start ? gf_mul(lambda[8*j +: 8], FIRST) : locator_base[j];

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        locator_base[j] <= 8'h00;
      end else if (evaluating) begin
        locator_base[j] <= gf_mul(locator_now[j], STEP);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      searching <= 1'b0;
      group_index <= 4'd0;
    end else if (evaluating) begin
      searching <= group_now != 4'(GROUPS - 1);
      group_index <= group_now + 4'd1;
    end
  end

  // The evaluator is needed one stage later, at slot selection, so its
  // coefficients are loaded at start and step one cycle behind the locator.
  for (genvar i = 0; i < RS_T; i++) begin : g_evaluator_step
    localparam logic [7:0] FIRST = gf_alpha_power(OFFSET * (i + SHIFT));
    localparam logic [7:0] STEP = gf_alpha_power(WIDTH * (i + SHIFT));

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        evaluator[i] <= 8'h00;
      end else if (start) begin
        evaluator[i] <= gf_mul(omega[8*i +: 8], FIRST);
      end else if (eval_valid) begin
        evaluator[i] <= gf_mul(evaluator[i], STEP);
      end
    end
  end

  // evaluate the locator at 16 positions
  logic [WIDTH-1:0] root_now;
  logic [7:0]       odd_now [WIDTH];

  for (genvar k = 0; k < WIDTH; k++) begin : g_position
    logic [7:0] locator_term [RS_T + 1];
    logic [7:0] even_sum;
    logic       in_range;

    for (genvar j = 0; j <= RS_T; j++) begin : g_locator_term
      localparam logic [7:0] POWER = gf_alpha_power(j * k);
      assign locator_term[j] = gf_mul(locator_now[j], POWER);
    end

    assign odd_now[k] = locator_term[1] ^ locator_term[3] ^ locator_term[5];
    assign even_sum = locator_term[0] ^ locator_term[2] ^ locator_term[4];
    assign in_range = {group_now, 4'(k)} < 8'(RS_N);
    assign root_now[k] = evaluating & in_range & ~|(odd_now[k] ^ even_sum);
  end

  // register the evaluations
  logic [3:0]       eval_group;
  logic [WIDTH-1:0] eval_root;
  logic [7:0]       eval_odd [WIDTH];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      eval_valid <= 1'b0;
      eval_group <= 4'd0;
      eval_root <= '0;
      for (int k = 0; k < WIDTH; k++) begin
        eval_odd[k] <= 8'h00;
      end
    end else begin
      eval_valid <= evaluating;
      eval_group <= group_now;
      eval_root <= root_now;
      for (int k = 0; k < WIDTH; k++) begin
        eval_odd[k] <= odd_now[k];
      end
    end
  end

  // evaluate the evaluator at the same 16 positions
  logic [7:0] eval_value [WIDTH];

  for (genvar k = 0; k < WIDTH; k++) begin : g_value
    logic [7:0] evaluator_term [RS_T];

    for (genvar i = 0; i < RS_T; i++) begin : g_evaluator_term
      localparam logic [7:0] POWER = gf_alpha_power((i + SHIFT) * k);
      assign evaluator_term[i] = gf_mul(evaluator[i], POWER);
    end

    assign eval_value[k] = evaluator_term[0] ^ evaluator_term[1] ^ evaluator_term[2] ^ evaluator_term[3] ^ evaluator_term[4];
  end

  // rank the roots of the group into slots
  logic [2:0]       rank [WIDTH];
  logic [WIDTH-1:0] slot_select [SLOTS];

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      rank[k] = 3'd0;
      for (int m = 0; m < k; m++) begin
        rank[k] = rank[k] + 3'(eval_root[m]);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < WIDTH; k++) begin
        slot_select[s][k] = eval_root[k] && k >= s && rank[k] == 3'(s);
      end
    end
  end

  // pick the values of each slot
  logic [7:0] slot_odd_now [SLOTS];
  logic [7:0] slot_value_now [SLOTS];
  logic [3:0] slot_position_now [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_odd_now[s] = 8'h00;
      slot_value_now[s] = 8'h00;
      slot_position_now[s] = 4'd0;
      for (int k = 0; k < WIDTH; k++) begin
        if (slot_select[s][k]) begin
          slot_odd_now[s] = slot_odd_now[s] | eval_odd[k];
          slot_value_now[s] = slot_value_now[s] | eval_value[k];
          slot_position_now[s] = slot_position_now[s] | 4'(k);
        end
      end
    end
  end

  // count the roots of the codeword
  logic [4:0] group_roots;
  logic [2:0] root_count;
  logic [2:0] root_count_next;
  logic [5:0] root_sum;

  always_comb begin
    group_roots = 5'd0;
    for (int k = 0; k < WIDTH; k++) begin
      group_roots = group_roots + 5'(eval_root[k]);
    end
  end

  assign root_sum = (eval_group == 4'd0 ? 6'd0 : {3'd0, root_count}) + {1'b0, group_roots};
  assign root_count_next = root_sum > 6'd7 ? 3'd7 : root_sum[2:0];

  // register the slots
  logic             slot_valid_stage;
  logic [3:0]       slot_group;
  logic [SLOTS-1:0] slot_used;
  logic [7:0]       slot_odd [SLOTS];
  logic [7:0]       slot_value [SLOTS];
  logic [3:0]       slot_position [SLOTS];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_valid_stage <= 1'b0;
      slot_group <= 4'd0;
      slot_used <= '0;
      root_count <= 3'd0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_odd[s] <= 8'h00;
        slot_value[s] <= 8'h00;
        slot_position[s] <= 4'd0;
      end
    end else begin
      slot_valid_stage <= eval_valid;
      slot_group <= eval_group;
      if (eval_valid) begin
        root_count <= root_count_next;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_used[s] <= |slot_select[s];
        slot_odd[s] <= slot_odd_now[s];
        slot_value[s] <= slot_value_now[s];
        slot_position[s] <= slot_position_now[s];
      end
    end
  end

  // invert the locator odd part at each slot
  logic [7:0] slot_inverse_now [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_inverse
    gf_inverse u_inverse (
      .value   (slot_odd[s]),
      .inverse (slot_inverse_now[s])
    );
  end

  // decide the verdict after the last group
  logic slot_last;
  logic uncorrectable_now;
  assign slot_last = slot_valid_stage && slot_group == 4'(GROUPS - 1);
  assign uncorrectable_now = fail_held || root_count != degree_held;

  // register the division stage
  logic             divide_valid;
  logic [3:0]       divide_group;
  logic             divide_last;
  logic             divide_uncorr;
  logic             divide_corrected;
  logic [SLOTS-1:0] divide_used;
  logic [7:0]       divide_value [SLOTS];
  logic [7:0]       divide_inverse [SLOTS];
  logic [3:0]       divide_position [SLOTS];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      divide_valid <= 1'b0;
      divide_group <= 4'd0;
      divide_last <= 1'b0;
      divide_uncorr <= 1'b0;
      divide_corrected <= 1'b0;
      divide_used <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        divide_value[s] <= 8'h00;
        divide_inverse[s] <= 8'h00;
        divide_position[s] <= 4'd0;
      end
    end else begin
      divide_valid <= slot_valid_stage;
      divide_group <= slot_group;
      divide_last <= slot_last;
      divide_uncorr <= uncorrectable_now;
      divide_corrected <= !uncorrectable_now && root_count != 3'd0;
      divide_used <= slot_used;
      for (int s = 0; s < SLOTS; s++) begin
        divide_value[s] <= slot_value[s];
        divide_inverse[s] <= slot_inverse_now[s];
        divide_position[s] <= slot_position[s];
      end
    end
  end

  // multiply out the error values and place them
  logic [7:0]       error_value [SLOTS];
  logic [WIDTH-1:0] error_now;
  logic [127:0]     value_out_now;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      error_value[s] = gf_mul(divide_value[s], divide_inverse[s]);
    end
    error_now = '0;
    value_out_now = '0;
    for (int k = 0; k < WIDTH; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (divide_used[s] && divide_position[s] == 4'(k)) begin
          error_now[k] = 1'b1;
          value_out_now[8*k +: 8] = value_out_now[8*k +: 8] | error_value[s];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      group_valid <= 1'b0;
      group_base <= 8'd0;
      group_error <= '0;
      group_value <= '0;
      verdict_valid <= 1'b0;
      verdict_uncorr <= 1'b0;
      verdict_corrected <= 1'b0;
    end else begin
      group_valid <= divide_valid;
      group_base <= {divide_group, 4'd0};
      group_error <= error_now;
      group_value <= value_out_now;
      verdict_valid <= divide_last;
      verdict_uncorr <= divide_last && divide_uncorr;
      verdict_corrected <= divide_last && divide_corrected;
    end
  end

  assign group_cw_id = cw_id_held;
  assign verdict_cw_id = cw_id_held;

  // a start must wait for the search in flight
  logic search_running;
  assign search_running = searching | eval_valid | slot_valid_stage | divide_valid;

  // Check that starts wait, except while the reset is low or still unknown
  assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1) !(start && search_running));

endmodule
