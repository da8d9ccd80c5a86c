// RS parity regenerator testbench

module rs_encoder_tb;
  import rs_tb_pkg::*;

  localparam int CODEWORDS = 1500;
  localparam int SIDE_WIDTH = 3;
  localparam int ENC_LATENCY = 2;
  localparam int MAX_CYCLES = 200000;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #5 clk_core = ~clk_core;

  logic [1:0]              in_valid;
  logic [1:0]              in_first;
  logic [1:0]              in_parity;
  logic [1:0]              in_regen;
  logic [31:0]             in_data;
  logic [2*SIDE_WIDTH-1:0] in_side;
  logic [1:0]              out_valid;
  logic [31:0]             out_data;
  logic [2*SIDE_WIDTH-1:0] out_side;

  rs_encoder #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_encoder (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_parity  (in_parity),
    .in_regen   (in_regen),
    .in_data    (in_data),
    .in_side    (in_side),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_side   (out_side)
  );

  // characters to send and what must come out for each
  logic [15:0] character_data [$];
  logic [15:0] character_expected [$];
  logic        character_first [$];
  logic        character_parity [$];
  logic        character_regen [$];
  logic        character_valid [$];

  // expected outputs by cycle
  logic [1:0]              expected_valid [MAX_CYCLES];
  logic [31:0]             expected_data [MAX_CYCLES];
  logic [2*SIDE_WIDTH-1:0] expected_side [MAX_CYCLES];
  logic                    expected_set [MAX_CYCLES];

  int cycle = 0;
  int failures = 0;
  int regenerated = 0;
  int passed_parity = 0;
  int truncated = 0;
  int pattern_count [4] = '{0, 0, 0, 0};
  int shared_payload_parity = 0;
  int shared_parity_first = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // build codewords with spliced payload and stale parity
  task automatic queue_codewords();
    logic [7:0] word [198];
    int mode;
    int length;
    logic regen;
    for (int n = 0; n < CODEWORDS; n++) begin
      for (int i = 0; i < 188; i++) begin
        word[i] = 8'($urandom);
      end
      encode(word);
      mode = $urandom_range(0, 9);
      length = 99;
      if ($urandom_range(0, 24) == 0) begin
        length = $urandom_range(1, 98);
        truncated++;
      end
      for (int c = 0; c < length; c++) begin
        character_valid.push_back(1'b1);
        character_first.push_back(c == 0);
        character_parity.push_back(c >= 94);
        if (c < 94) begin
          character_data.push_back({word[2*c], word[2*c + 1]});
          character_expected.push_back({word[2*c], word[2*c + 1]});
          character_regen.push_back(1'($urandom));
        end else begin
          regen = mode < 7 ? 1'b1 : mode < 8 ? 1'b0 : 1'($urandom);
          character_regen.push_back(regen);
          character_data.push_back(mode == 9 ? {word[2*c], word[2*c + 1]} : 16'($urandom));
          if (regen) begin
            character_expected.push_back({word[2*c], word[2*c + 1]});
            regenerated++;
          end else begin
            character_expected.push_back(character_data[$]);
            passed_parity++;
          end
        end
      end
      for (int gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 5) : 0; gap > 0; gap--) begin
        character_valid.push_back(1'b0);
        character_first.push_back(1'($urandom));
        character_parity.push_back(1'($urandom));
        character_regen.push_back(1'($urandom));
        character_data.push_back(16'($urandom));
        character_expected.push_back(character_data[$]);
      end
    end
  endtask

  // drive one cycle and note its expected output
  task automatic drive_cycle();
    logic [1:0] pattern;
    in_valid = 2'b00;
    in_first = 2'($urandom);
    in_parity = 2'($urandom);
    in_regen = 2'($urandom);
    in_data = $urandom;
    in_side = (2*SIDE_WIDTH)'($urandom);
    pattern = 2'($urandom_range(0, 3));
    if ($urandom_range(0, 1) == 0) begin
      pattern = 2'b11;
    end
    pattern_count[pattern]++;
    expected_valid[cycle] = 2'b00;
    expected_data[cycle] = in_data;
    expected_side[cycle] = in_side;
    expected_set[cycle] = 1'b1;
    for (int slot = 0; slot < 2; slot++) begin
      if (pattern[slot] && character_data.size() > 0) begin
        in_valid[slot] = character_valid[0];
        in_first[slot] = character_first[0];
        in_parity[slot] = character_parity[0];
        in_regen[slot] = character_regen[0];
        in_data[16*slot +: 16] = character_data[0];
        expected_valid[cycle][slot] = character_valid[0];
        expected_data[cycle][16*slot +: 16] = character_expected[0];
        void'(character_valid.pop_front());
        void'(character_first.pop_front());
        void'(character_parity.pop_front());
        void'(character_regen.pop_front());
        void'(character_data.pop_front());
        void'(character_expected.pop_front());
      end
    end
    if (in_valid == 2'b11 && !in_parity[0] && in_parity[1]) begin
      shared_payload_parity++;
    end
    if (in_valid == 2'b11 && in_parity[0] && in_first[1]) begin
      shared_parity_first++;
    end
  endtask

  // compare the output with the input ENC_LATENCY cycles before
  always @(posedge clk_core) begin
    if (rst_core_n && cycle >= ENC_LATENCY && expected_set[cycle - ENC_LATENCY]) begin
      int source;
      source = cycle - ENC_LATENCY;
      if (out_valid != expected_valid[source]) begin
        fail($sformatf("valid %b, expected %b", out_valid, expected_valid[source]));
      end
      if (out_data != expected_data[source]) begin
        fail($sformatf("data %08x, expected %08x (valid %b)", out_data, expected_data[source], expected_valid[source]));
      end
      if (out_side != expected_side[source]) begin
        fail("sideband");
      end
    end
  end

  // reset in mid-traffic and resume with a codeword in the first cycle after
  int resets = 0;

  task automatic reset_in_traffic();
    rst_core_n = 1'b0;
    in_valid = 2'b00;
    repeat (3) begin
      expected_set[cycle] = 1'b0;
      @(negedge clk_core);
    end
    while (character_data.size() > 0 && !(character_valid[0] && character_first[0])) begin
      void'(character_valid.pop_front());
      void'(character_first.pop_front());
      void'(character_parity.pop_front());
      void'(character_regen.pop_front());
      void'(character_data.pop_front());
      void'(character_expected.pop_front());
    end
    resets++;
    rst_core_n = 1'b1;
  endtask

  initial begin
    init_tables();
    queue_codewords();
    for (int c = 0; c < MAX_CYCLES; c++) begin
      expected_set[c] = 1'b0;
    end
    in_valid = 2'b00;
    in_first = 2'b00;
    in_parity = 2'b00;
    in_regen = 2'b00;
    in_data = 32'd0;
    in_side = '0;
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("rs_encoder_tb: %0d codewords", CODEWORDS);
    while (character_data.size() > 0 && cycle < MAX_CYCLES - 10) begin
      if (cycle == 30000 || cycle == 60011) begin
        reset_in_traffic();
      end
      drive_cycle();
      @(negedge clk_core);
      if (cycle % 20000 == 0) begin
        $display("  cycle %0d, %0d characters left", cycle, character_data.size());
      end
    end
    in_valid = 2'b00;
    repeat (ENC_LATENCY + 2) @(posedge clk_core);
    $display("  patterns 00 %0d, 01 %0d, 10 %0d, 11 %0d; payload and parity in one cycle %0d; parity and first %0d",
             pattern_count[0], pattern_count[1], pattern_count[2], pattern_count[3], shared_payload_parity, shared_parity_first);
    $display("  resets in mid-traffic %0d", resets);
    $display("  parity characters regenerated %0d, passed %0d; truncated codewords %0d", regenerated, passed_parity, truncated);
    if (failures == 0) begin
      $display("PASS rs_encoder_tb");
    end else begin
      $display("FAIL rs_encoder_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
