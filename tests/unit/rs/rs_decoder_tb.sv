// RS decoder chain testbench

module rs_decoder_tb;
  import rs_tb_pkg::*;

  localparam int CODEWORDS = 1200;
  // fixed unit latencies
  localparam int SYN_LATENCY = 1;
  localparam int KES_LATENCY = 10;
  localparam int CF_LATENCY = 4;
  localparam int CF_TOTAL = 16;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #5 clk_core = ~clk_core;

  // stimulus ports
  logic [1:0]  in_valid;
  logic [1:0]  in_first;
  logic [1:0]  in_last;
  logic [31:0] in_data;
  logic [5:0]  in_cw_id;
  logic        in_abort;

  logic        syn_valid;
  logic [79:0] syn;
  logic [2:0]  syn_cw_id;
  logic        kes_done;
  logic [47:0] lambda;
  logic [39:0] omega;
  logic [2:0]  lambda_degree;
  logic        degree_fail;
  logic [2:0]  kes_cw_id;
  logic        group_valid;
  logic [7:0]  group_base;
  logic [15:0] group_error;
  logic [127:0] group_value;
  logic [2:0]  group_cw_id;
  logic        verdict_valid;
  logic        verdict_uncorr;
  logic        verdict_corrected;
  logic [2:0]  verdict_cw_id;

  rs_syndrome u_syndrome (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_cw_id   (in_cw_id),
    .in_abort   (in_abort),
    .syn_valid  (syn_valid),
    .syn        (syn),
    .syn_cw_id  (syn_cw_id)
  );

  rs_kes u_kes (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .start         (syn_valid),
    .syn           (syn),
    .start_cw_id   (syn_cw_id),
    .done          (kes_done),
    .lambda        (lambda),
    .omega         (omega),
    .lambda_degree (lambda_degree),
    .degree_fail   (degree_fail),
    .done_cw_id    (kes_cw_id)
  );

  rs_chien_forney u_chien_forney (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .start             (kes_done),
    .lambda            (lambda),
    .omega             (omega),
    .lambda_degree     (lambda_degree),
    .degree_fail       (degree_fail),
    .cw_id             (kes_cw_id),
    .group_valid       (group_valid),
    .group_base        (group_base),
    .group_error       (group_error),
    .group_value       (group_value),
    .group_cw_id       (group_cw_id),
    .verdict_valid     (verdict_valid),
    .verdict_uncorr    (verdict_uncorr),
    .verdict_corrected (verdict_corrected),
    .verdict_cw_id     (verdict_cw_id)
  );

  // codewords as received, and their injected errors
  logic [7:0] received [CODEWORDS][198];
  logic [7:0] error [CODEWORDS][198];
  int         error_count [CODEWORDS];
  int         sent_characters [CODEWORDS];
  string      kind [CODEWORDS];

  int cycle = 0;
  int failures = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // make one codeword with a chosen error pattern
  task automatic make_codeword(input int n);
    logic [7:0] word [198];
    int choice;
    int count;
    int position;
    int start;
    for (int i = 0; i < 188; i++) begin
      word[i] = 8'($urandom);
    end
    encode(word);
    for (int i = 0; i < 198; i++) begin
      error[n][i] = 8'h00;
    end
    choice = $urandom_range(0, 99);
    if (n < 4) begin
      choice = 0;
    end
    if (choice < 10) begin
      kind[n] = "clean";
    end else if (choice < 55) begin
      kind[n] = "random";
      count = $urandom_range(1, 5);
      while (count > 0) begin
        position = $urandom_range(0, 197);
        if (error[n][position] == 0) begin
          error[n][position] = 8'($urandom_range(1, 255));
          count--;
        end
      end
    end else if (choice < 75) begin
      kind[n] = "burst";
      count = $urandom_range(2, 5);
      case ($urandom_range(0, 3))
        0: start = 16 * $urandom_range(0, 11);
        1: start = 198 - count;
        2: start = 16 * $urandom_range(1, 12) - $urandom_range(1, count - 1);
        default: start = $urandom_range(0, 198 - count);
      endcase
      for (int i = 0; i < count; i++) begin
        error[n][start + i] = 8'($urandom_range(1, 255));
      end
    end else if (choice < 92) begin
      kind[n] = "beyond";
      count = $urandom_range(6, 7);
      while (count > 0) begin
        position = $urandom_range(0, 197);
        if (error[n][position] == 0) begin
          error[n][position] = 8'($urandom_range(1, 255));
          count--;
        end
      end
    end else begin
      kind[n] = "heavy";
      for (int i = 0; i < 198; i++) begin
        if ($urandom_range(0, 9) == 0) begin
          error[n][i] = 8'($urandom_range(1, 255));
        end
      end
    end
    error_count[n] = 0;
    for (int i = 0; i < 198; i++) begin
      received[n][i] = word[i] ^ error[n][i];
      if (error[n][i] != 0) begin
        error_count[n]++;
      end
    end
  endtask

  // scoreboards between the units
  int syndrome_expected [$];
  int syndrome_due [$];
  int kes_expected [$];
  int kes_due [$];
  int search_expected [$];
  int search_start [$];

  // drive characters two slots at a time
  int character_codeword [$];
  int character_index [$];
  int completed = 0;
  int aborted = 0;
  int pattern_count [4] = '{0, 0, 0, 0};
  int shared_boundaries = 0;

  task automatic queue_codewords();
    for (int n = 0; n < CODEWORDS; n++) begin
      make_codeword(n);
      sent_characters[n] = 99;
      if ($urandom_range(0, 29) == 0) begin
        sent_characters[n] = $urandom_range(1, 98);
      end
      for (int c = 0; c < sent_characters[n]; c++) begin
        character_codeword.push_back(n);
        character_index.push_back(c);
      end
      if (sent_characters[n] < 99) begin
        character_codeword.push_back(n);
        character_index.push_back(-1);
      end
      for (int gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0; gap > 0; gap--) begin
        character_codeword.push_back(-1);
        character_index.push_back(-1);
      end
    end
  endtask

  task automatic drive_cycle();
    logic [1:0] pattern;
    int n;
    int c;
    in_valid = 2'b00;
    in_first = 2'b00;
    in_last = 2'b00;
    in_data = 32'd0;
    in_cw_id = 6'd0;
    in_abort = 1'b0;
    pattern = 2'($urandom_range(0, 3));
    if ($urandom_range(0, 1) == 0) begin
      pattern = 2'b11;
    end
    pattern_count[pattern]++;
    for (int slot = 0; slot < 2; slot++) begin
      if (pattern[slot] && character_codeword.size() > 0) begin
        n = character_codeword[0];
        c = character_index[0];
        if (n < 0) begin
          void'(character_codeword.pop_front());
          void'(character_index.pop_front());
        end else if (c < 0) begin
          // abandon this codeword, before any later character in this cycle
          if (slot == 0) begin
            in_abort = 1'b1;
            aborted++;
            void'(character_codeword.pop_front());
            void'(character_index.pop_front());
          end
        end else begin
          void'(character_codeword.pop_front());
          void'(character_index.pop_front());
          in_valid[slot] = 1'b1;
          in_first[slot] = c == 0;
          in_last[slot] = c == 98;
          in_data[16*slot +: 16] = {received[n][2*c], received[n][2*c + 1]};
          in_cw_id[3*slot +: 3] = 3'(n);
          if (c == 98) begin
            syndrome_expected.push_back(n);
            syndrome_due.push_back(cycle + SYN_LATENCY);
            if (slot == 0 && character_codeword.size() > 0 && character_index[0] == 0 && pattern[1]) begin
              shared_boundaries++;
            end
          end
        end
      end
    end
  endtask

  // check the syndromes
  always @(posedge clk_core) begin
    if (rst_core_n && syn_valid) begin
      int n;
      if (syndrome_expected.size() == 0) begin
        fail("syndrome without a codeword");
      end else begin
        n = syndrome_expected.pop_front();
        if (syndrome_due.pop_front() != cycle) begin
          fail($sformatf("codeword %0d: syndrome latency", n));
        end
        for (int j = 0; j < 10; j++) begin
          if (syn[8*j +: 8] != syndrome(received[n], j)) begin
            fail($sformatf("codeword %0d: S%0d is %02x, expected %02x", n, j, syn[8*j +: 8], syndrome(received[n], j)));
          end
        end
        if (syn_cw_id != 3'(n)) begin
          fail($sformatf("codeword %0d: syndrome id", n));
        end
        kes_expected.push_back(n);
        kes_due.push_back(cycle + KES_LATENCY);
      end
    end
  end

  // check the locator
  function automatic logic [7:0] locator_at(input int position);
    logic [7:0] sum;
    sum = 8'h00;
    for (int j = 0; j <= 5; j++) begin
      sum = sum ^ mul(lambda[8*j +: 8], power(j * (position + 58)));
    end
    return sum;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n && kes_done) begin
      int n;
      if (kes_expected.size() == 0) begin
        fail("locator without a codeword");
      end else begin
        n = kes_expected.pop_front();
        if (kes_due.pop_front() != cycle) begin
          fail($sformatf("codeword %0d: locator latency", n));
        end
        if (kes_cw_id != 3'(n)) begin
          fail($sformatf("codeword %0d: locator id", n));
        end
        if (error_count[n] <= 5) begin
          if (degree_fail || int'(lambda_degree) != error_count[n]) begin
            fail($sformatf("codeword %0d: degree %0d fail %0d for %0d errors", n, lambda_degree, degree_fail, error_count[n]));
          end
          for (int i = 0; i < 198; i++) begin
            if (error[n][i] != 0 && locator_at(i) != 0) begin
              fail($sformatf("codeword %0d: position %0d is not a root", n, i));
            end
          end
        end
        search_expected.push_back(n);
        search_start.push_back(cycle);
      end
    end
  end

  // check the groups and the verdict
  logic [7:0] found [198];
  int         next_group = 0;
  int         corrected_count = 0;
  int         flagged_count = 0;
  int         miscorrected_count = 0;
  int         beyond_count = 0;
  int         group_slot_max = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && group_valid) begin
      int n;
      int start;
      int hits;
      if (search_expected.size() == 0) begin
        fail("group without a codeword");
      end else begin
        n = search_expected[0];
        start = search_start[0];
        if (cycle != start + CF_LATENCY + next_group) begin
          fail($sformatf("codeword %0d: group %0d latency", n, next_group));
        end
        if (int'(group_base) != 16 * next_group || group_cw_id != 3'(n)) begin
          fail($sformatf("codeword %0d: group %0d base %0d id %0d", n, next_group, group_base, group_cw_id));
        end
        if (next_group == 0) begin
          for (int i = 0; i < 198; i++) begin
            found[i] = 8'h00;
          end
        end
        hits = 0;
        for (int k = 0; k < 16; k++) begin
          if (group_error[k]) begin
            hits++;
            if (16 * next_group + k >= 198) begin
              fail($sformatf("codeword %0d: error beyond the codeword", n));
            end else begin
              found[16 * next_group + k] = group_value[8*k +: 8];
            end
          end else if (group_value[8*k +: 8] != 0) begin
            fail($sformatf("codeword %0d: value without an error", n));
          end
        end
        if (hits > group_slot_max) begin
          group_slot_max = hits;
        end
        next_group++;
      end
    end
    if (rst_core_n && verdict_valid) begin
      int n;
      int start;
      logic [7:0] fixed [198];
      int changed;
      if (search_expected.size() == 0) begin
        fail("verdict without a codeword");
      end else begin
        n = search_expected.pop_front();
        start = search_start.pop_front();
        if (cycle != start + CF_TOTAL || next_group != 13) begin
          fail($sformatf("codeword %0d: verdict latency or %0d groups", n, next_group));
        end
        if (verdict_cw_id != 3'(n)) begin
          fail($sformatf("codeword %0d: verdict id", n));
        end
        next_group = 0;
        if (error_count[n] <= 5) begin
          if (verdict_uncorr || verdict_corrected != (error_count[n] > 0)) begin
            fail($sformatf("codeword %0d (%s, %0d errors): verdict uncorr %0d corrected %0d", n, kind[n], error_count[n], verdict_uncorr, verdict_corrected));
          end
          for (int i = 0; i < 198; i++) begin
            if (found[i] != error[n][i]) begin
              fail($sformatf("codeword %0d (%s): position %0d value %02x, expected %02x", n, kind[n], i, found[i], error[n][i]));
            end
          end
          if (error_count[n] > 0) begin
            corrected_count++;
          end
        end else begin
          beyond_count++;
          if (verdict_uncorr == verdict_corrected) begin
            fail($sformatf("codeword %0d: verdict uncorr %0d corrected %0d", n, verdict_uncorr, verdict_corrected));
          end
          if (verdict_uncorr) begin
            flagged_count++;
          end else begin
            // a miscorrection must land on a codeword within distance 5
            miscorrected_count++;
            changed = 0;
            for (int i = 0; i < 198; i++) begin
              fixed[i] = received[n][i] ^ found[i];
              if (found[i] != 0) begin
                changed++;
              end
            end
            for (int j = 0; j < 10; j++) begin
              if (syndrome(fixed, j) != 0 || changed > 5) begin
                fail($sformatf("codeword %0d: miscorrection is not a codeword", n));
              end
            end
          end
        end
      end
    end
  end

  // reset in mid-traffic and resume with a codeword in the first cycle after
  int resets = 0;

  task automatic reset_in_traffic();
    rst_core_n = 1'b0;
    in_valid = 2'b00;
    in_abort = 1'b0;
    repeat (3) @(negedge clk_core);
    syndrome_expected.delete();
    syndrome_due.delete();
    kes_expected.delete();
    kes_due.delete();
    search_expected.delete();
    search_start.delete();
    next_group = 0;
    while (character_codeword.size() > 0 && character_index[0] != 0) begin
      void'(character_codeword.pop_front());
      void'(character_index.pop_front());
    end
    resets++;
    rst_core_n = 1'b1;
  endtask

  // run the stream
  initial begin
    init_tables();
    queue_codewords();
    in_valid = 2'b00;
    in_first = 2'b00;
    in_last = 2'b00;
    in_data = 32'd0;
    in_cw_id = 6'd0;
    in_abort = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;
    $display("rs_decoder_tb: %0d codewords", CODEWORDS);
    while (character_codeword.size() > 0) begin
      @(negedge clk_core);
      if (cycle == 25000 || cycle == 50007) begin
        reset_in_traffic();
      end
      drive_cycle();
      if (cycle % 20000 == 0) begin
        $display("  cycle %0d, %0d characters left", cycle, character_codeword.size());
      end
    end
    @(negedge clk_core);
    in_valid = 2'b00;
    in_abort = 1'b0;
    repeat (60) @(posedge clk_core);
    if (syndrome_expected.size() != 0 || kes_expected.size() != 0 || search_expected.size() != 0) begin
      fail("codewords left in the pipeline");
    end
    $display("  patterns 00 %0d, 01 %0d, 10 %0d, 11 %0d; end and start in one cycle %0d; aborted %0d",
             pattern_count[0], pattern_count[1], pattern_count[2], pattern_count[3], shared_boundaries, aborted);
    $display("  resets in mid-traffic %0d", resets);
    $display("  corrected %0d; beyond t %0d: flagged %0d, miscorrected %0d; most errors in a group %0d",
             corrected_count, beyond_count, flagged_count, miscorrected_count, group_slot_max);
    if (failures == 0) begin
      $display("PASS rs_decoder_tb");
    end else begin
      $display("FAIL rs_decoder_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
