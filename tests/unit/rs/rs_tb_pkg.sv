// RS reference arithmetic for the unit testbenches

package rs_tb_pkg;

  int exp_table [512];
  int log_table [256];
  logic [7:0] generator [11];

  // build the tables from the field polynomial
  function automatic void init_tables();
    int x;
    x = 1;
    for (int i = 0; i < 255; i++) begin
      exp_table[i] = x;
      log_table[x] = i;
      x = x << 1;
      if (x >= 256) begin
        x = x ^ 'h11D;
      end
    end
    for (int i = 255; i < 512; i++) begin
      exp_table[i] = exp_table[i - 255];
    end
    for (int i = 0; i <= 10; i++) begin
      generator[i] = 8'h00;
    end
    generator[0] = 8'h01;
    for (int root = 0; root < 10; root++) begin
      for (int i = 10; i > 0; i--) begin
        generator[i] = generator[i - 1] ^ mul(generator[i], power(root));
      end
      generator[0] = mul(generator[0], power(root));
    end
  endfunction

  function automatic logic [7:0] mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 0 || b == 0) begin
      return 8'h00;
    end
    return 8'(exp_table[log_table[a] + log_table[b]]);
  endfunction

  function automatic logic [7:0] power(input int exponent);
    int e;
    e = exponent % 255;
    if (e < 0) begin
      e = e + 255;
    end
    return 8'(exp_table[e]);
  endfunction

  // fill symbols 188..197 with the parity of symbols 0..187
  function automatic void encode(ref logic [7:0] word [198]);
    logic [7:0] state [10];
    logic [7:0] feedback;
    for (int i = 0; i < 10; i++) begin
      state[i] = 8'h00;
    end
    for (int n = 0; n < 188; n++) begin
      feedback = word[n] ^ state[9];
      for (int i = 9; i > 0; i--) begin
        state[i] = state[i - 1] ^ mul(feedback, generator[i]);
      end
      state[0] = mul(feedback, generator[0]);
    end
    for (int k = 0; k < 10; k++) begin
      word[188 + k] = state[9 - k];
    end
  endfunction

  // evaluate the word at alpha^j
  function automatic logic [7:0] syndrome(input logic [7:0] word [198], input int j);
    logic [7:0] sum;
    sum = 8'h00;
    for (int n = 0; n < 198; n++) begin
      sum = mul(sum, power(j)) ^ word[n];
    end
    return sum;
  endfunction

endpackage
