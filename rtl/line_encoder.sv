// 16b18b character encoder

module line_encoder (
  input  logic             clk_core,
  input  logic             rst_core_n,

  input  logic [1:0]       in_valid,
  input  logic [1:0][1:0]  in_form,
  input  logic [1:0][15:0] in_value,
  input  logic [1:0][15:0] in_keystream,
  input  logic [1:0]       in_scramble,

  output logic [1:0]       tx_valid,
  output logic [35:0]      tx_data
);

  // character forms
  localparam logic [1:0] FORM_DATA    = 2'd0;
  localparam logic [1:0] FORM_CONTROL = 2'd1;
  localparam logic [1:0] FORM_RAW00   = 2'd2;

  localparam logic signed [6:0] LIMIT = 7'sd31;

  function automatic logic signed [6:0] saturate(input logic signed [6:0] value);
    if (value > LIMIT) begin
      return LIMIT;
    end
    if (value < -LIMIT) begin
      return -LIMIT;
    end
    return value;
  endfunction

  // count the ones of a body as a tree of nibble sums
  function automatic logic [4:0] ones(input logic [15:0] body);
    logic [3:0][2:0] nibble;
    for (int n = 0; n < 4; n++) begin
      nibble[n] = {2'b00, body[4 * n]} + {2'b00, body[4 * n + 1]} + {2'b00, body[4 * n + 2]} + {2'b00, body[4 * n + 3]};
    end
    return ({2'b00, nibble[0]} + {2'b00, nibble[1]}) + ({2'b00, nibble[2]} + {2'b00, nibble[3]});
  endfunction

  // scramble and count
  logic [1:0]       scrambled_valid;
  logic [1:0][1:0]  scrambled_form;
  logic [1:0][15:0] scrambled_body;
  logic [1:0][4:0]  scrambled_ones;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      scrambled_valid <= 2'b00;
      scrambled_form  <= '0;
      scrambled_body  <= '0;
      scrambled_ones  <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        logic [15:0] body;
        body = in_scramble[i] ? (in_value[i] ^ in_keystream[i]) : in_value[i];
        scrambled_valid[i] <= in_valid[i];
        scrambled_form[i]  <= in_form[i];
        scrambled_body[i]  <= in_valid[i] ? body : 16'h0000;
        scrambled_ones[i]  <= ones(body);
      end
    end
  end

  // Each character changes the running disparity by a step that depends
  // only on whether the disparity before it is positive. Data and control
  // characters keep the disparity within +-8, so only a violation sent as
  // received can saturate, and only there is the sum of two steps wrong.
  logic [1:0]             prepared_valid;
  logic [1:0][1:0]        prepared_form;
  logic [1:0][15:0]       prepared_body;
  logic [1:0]             plain_when_positive;
  logic [1:0]             plain_when_negative;
  logic signed [6:0]      threshold_positive;
  logic signed [6:0]      threshold_negative;
  logic [1:0][1:0][6:0]   total;
  logic                   first_raw;
  logic signed [6:0]      high_limit;
  logic signed [6:0]      low_limit;
  logic [1:0][6:0]        after_high;
  logic [1:0][6:0]        after_low;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      prepared_valid      <= 2'b00;
      prepared_form       <= '0;
      prepared_body       <= '0;
      plain_when_positive <= 2'b00;
      plain_when_negative <= 2'b00;
      threshold_positive  <= 7'sd0;
      threshold_negative  <= 7'sd0;
      total               <= '0;
      first_raw           <= 1'b0;
      high_limit          <= 7'sd0;
      low_limit           <= 7'sd0;
      after_high          <= '0;
      after_low           <= '0;
    end else begin
      logic signed [1:0][6:0] step_positive;
      logic signed [1:0][6:0] step_negative;

      // step of each character for a positive and a non-positive disparity
      for (int i = 0; i < 2; i++) begin
        logic signed [6:0] count;
        logic signed [6:0] header;
        count  = 7'(scrambled_ones[i]);
        header = (scrambled_form[i] == FORM_RAW00) ? 7'sd0 : 7'sd2;
        if (!scrambled_valid[i]) begin
          step_positive[i] = 7'sd0;
          step_negative[i] = 7'sd0;
        end else if (scrambled_form[i] == FORM_DATA) begin
          step_positive[i] = (count > 7'sd8) ? 7'sd8 - count : count - 7'sd8;
          step_negative[i] = -step_positive[i];
        end else if (scrambled_form[i] == FORM_CONTROL) begin
          step_positive[i] = -7'sd1;
          step_negative[i] = 7'sd1;
        end else begin
          step_positive[i] = count + header - 7'sd9;
          step_negative[i] = step_positive[i];
        end
      end

      prepared_valid      <= scrambled_valid;
      prepared_form       <= scrambled_form;
      prepared_body       <= scrambled_body;
      for (int i = 0; i < 2; i++) begin
        plain_when_positive[i] <= scrambled_ones[i] <= 5'd8;
        plain_when_negative[i] <= scrambled_ones[i] >= 5'd8;
      end

      threshold_positive <= -step_positive[0];
      threshold_negative <= -step_negative[0];
      total[1][1]        <= step_positive[0] + step_positive[1];
      total[1][0]        <= step_positive[0] + step_negative[1];
      total[0][1]        <= step_negative[0] + step_positive[1];
      total[0][0]        <= step_negative[0] + step_negative[1];

      first_raw  <= scrambled_valid[0] && scrambled_form[0][1];
      high_limit <= LIMIT - step_positive[0];
      low_limit  <= -LIMIT - step_positive[0];
      after_high[1] <= saturate(LIMIT + step_positive[1]);
      after_high[0] <= saturate(LIMIT + step_negative[1]);
      after_low[1]  <= saturate(-LIMIT + step_positive[1]);
      after_low[0]  <= saturate(-LIMIT + step_negative[1]);
    end
  end

  logic signed [5:0] disparity;
  logic signed [5:0] disparity_next;
  logic              positive_first;
  logic              positive_second;
  logic [1:0][17:0]  character;

  // resolve both signs from the disparity before the cycle
  always_comb begin
    logic signed [6:0] current;
    logic              high;
    logic              low;
    logic signed [5:0] sum;

    current          = 7'(disparity);
    positive_first  = current > 7'sd0;
    positive_second = positive_first ? (current > threshold_positive) : (current > threshold_negative);
    high            = first_raw && current > high_limit;
    low             = first_raw && current < low_limit;
    sum             = 6'(saturate(current + signed'(total[positive_first][positive_second])));

    if (high) begin
      disparity_next = 6'(after_high[positive_second]);
    end else if (low) begin
      disparity_next = 6'(after_low[positive_second]);
    end else begin
      disparity_next = sum;
    end
  end

  // build each character in its form
  always_comb begin
    logic [1:0] positive;
    positive = {positive_second, positive_first};
    for (int i = 0; i < 2; i++) begin
      character[i] = 18'h00000;
      if (prepared_valid[i]) begin
        case (prepared_form[i])
          FORM_DATA: begin
            if (positive[i] ? plain_when_positive[i] : plain_when_negative[i]) begin
              character[i] = {2'b01, prepared_body[i]};
            end else begin
              character[i] = {2'b10, ~prepared_body[i]};
            end
          end
          FORM_CONTROL: begin
            if (positive[i]) begin
              character[i] = {2'b00, prepared_body[i]};
            end else begin
              character[i] = {2'b11, ~prepared_body[i]};
            end
          end
          FORM_RAW00: begin
            character[i] = {2'b00, prepared_body[i]};
          end
          default: begin
            character[i] = {2'b11, prepared_body[i]};
          end
        endcase
      end
    end
  end

  // register the transmit characters
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      disparity <= 6'sd0;
      tx_valid  <= 2'b00;
      tx_data   <= 36'h0;
    end else begin
      disparity <= disparity_next;
      tx_valid  <= prepared_valid;
      tx_data   <= {character[1], character[0]};
    end
  end

endmodule
