// RS key equation solver (riBM)

module rs_kes
  import gf256_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        start,
  input  logic [79:0] syn,
  input  logic [2:0]  start_cw_id,
  output logic        done,
  output logic [47:0] lambda,
  output logic [39:0] omega,
  output logic [2:0]  lambda_degree,
  output logic        degree_fail,
  output logic [2:0]  done_cw_id
);

  localparam int CELLS = 3 * RS_T + 1;
  localparam int LAST_STEP = 2 * RS_T - 1;

  logic [7:0] delta [CELLS];
  logic [7:0] theta [CELLS];
  logic [7:0] gamma;
  logic [3:0] length;
  logic [3:0] step;
  logic       busy;

  // load the syndromes as iteration 0 operands
  logic [7:0] delta_now [CELLS + 1];
  logic [7:0] theta_now [CELLS];
  logic [7:0] gamma_now;
  logic [3:0] length_now;
  logic [3:0] step_now;

  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      if (!start) begin
        delta_now[i] = delta[i];
        theta_now[i] = theta[i];
      end else if (i < RS_PARITY) begin
        delta_now[i] = syn[8*i +: 8];
        theta_now[i] = syn[8*i +: 8];
      end else if (i == CELLS - 1) begin
        delta_now[i] = 8'h01;
        theta_now[i] = 8'h01;
      end else begin
        delta_now[i] = 8'h00;
        theta_now[i] = 8'h00;
      end
    end
    delta_now[CELLS] = 8'h00;
    gamma_now = start ? 8'h01 : gamma;
    length_now = start ? 4'd0 : length;
    step_now = start ? 4'd0 : step;
  end

  // decide the length change
  logic discrepancy;
  logic lengthen;
  assign discrepancy = |delta_now[0];
  assign lengthen = discrepancy & ({length_now, 1'b0} <= {1'b0, step_now});

  // run one iteration in every cell
  logic [7:0] delta_next [CELLS];
  logic [7:0] theta_next [CELLS];

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    assign delta_next[i] = gf_mul(gamma_now, delta_now[i + 1]) ^ gf_mul(delta_now[0], theta_now[i]);
    assign theta_next[i] = lengthen ? delta_now[i + 1] : theta_now[i];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int i = 0; i < CELLS; i++) begin
        delta[i] <= 8'h00;
        theta[i] <= 8'h00;
      end
      gamma <= 8'h00;
      length <= 4'd0;
    end else if (start || busy) begin
      for (int i = 0; i < CELLS; i++) begin
        delta[i] <= delta_next[i];
        theta[i] <= theta_next[i];
      end
      gamma <= lengthen ? delta_now[0] : gamma_now;
      length <= lengthen ? step_now + 4'd1 - length_now : length_now;
    end
  end

  // count the iterations
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
      done_cw_id <= 3'd0;
    end else begin
      done <= busy && step == 4'(LAST_STEP);
      if (start) begin
        busy <= 1'b1;
        step <= 4'd1;
        done_cw_id <= start_cw_id;
      end else if (busy) begin
        busy <= step != 4'(LAST_STEP);
        step <= step + 4'd1;
      end
    end
  end

  // read out the locator and the evaluator
  logic [2:0] locator_top;

  always_comb begin
    for (int i = 0; i <= RS_T; i++) begin
      lambda[8*i +: 8] = delta[RS_T + i];
    end
    for (int i = 0; i < RS_T; i++) begin
      omega[8*i +: 8] = delta[i];
    end
    locator_top = 3'd0;
    for (int i = 1; i <= RS_T; i++) begin
      if (|delta[RS_T + i]) begin
        locator_top = 3'(i);
      end
    end
  end

  assign lambda_degree = length[2:0];
  assign degree_fail = length > 4'(RS_T) || {1'b0, locator_top} != length;

  // Check that starts never overlap an iteration run. The check waits while the
  // synchronized reset is low or still unknown at the first edges.
  assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1) !(start && busy));

endmodule
