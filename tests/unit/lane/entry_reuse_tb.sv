// Error table entry reuse bench

module entry_reuse_tb;

  localparam int LANE_LATENCY = 220;
  localparam int DEC_LATENCY  = 192;

  // Idle cycles after a checked codeword, so that read B has passed its last
  // character (c+214) before its entry can be allocated again.
  localparam int ENTRY_RELEASE = 230;

  localparam logic [15:0] CODE_SR  = 16'h3C5A;
  localparam logic [15:0] CODE_SSB = 16'hC3A5;
  localparam logic [15:0] CODE_GAP = 16'h55AA;

  localparam int CLASS_CORRECTABLE   = 0;
  localparam int CLASS_UNCORRECTABLE = 1;
  localparam int CLASS_FRAMING       = 2;
  localparam int CLASS_NONE          = 3;

  // ----------------------------------------------------------------------
  // Device

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [1:0]  rx_valid = 2'b00;
  logic [35:0] rx_data = '0;
  logic [1:0]  tx_valid;
  logic [35:0] tx_data;
  logic [1:0]  cfg_lane_index = 2'd1;
  logic [1:0]  dec_valid;
  logic [3:0]  dec_kind;
  logic [31:0] dec_data;
  logic [7:0]  dec_tag;
  logic [1:0]  dec_bad;
  logic [1:0]  spl_valid = 2'b00;
  logic [7:0]  spl_tag = '0;
  logic [3:0]  spl_mask = '0;
  logic [31:0] spl_data = '0;
  logic [1:0]  sts_code_violation;
  logic        sts_framing_error;
  logic        sts_cw_corrected;
  logic        sts_cw_uncorr;
  logic        sts_cw_late;
  logic [1:0]  sts_decision_stale;
  logic [1:0]  sts_decision_missing;
  logic [3:0]  scan_out;

  frl_lane dut (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .rx_valid             (rx_valid),
    .rx_data              (rx_data),
    .tx_valid             (tx_valid),
    .tx_data              (tx_data),
    .cfg_lane_index       (cfg_lane_index),
    .dec_valid            (dec_valid),
    .dec_kind             (dec_kind),
    .dec_data             (dec_data),
    .dec_tag              (dec_tag),
    .dec_bad              (dec_bad),
    .spl_valid            (spl_valid),
    .spl_tag              (spl_tag),
    .spl_mask             (spl_mask),
    .spl_data             (spl_data),
    .sts_code_violation   (sts_code_violation),
    .sts_framing_error    (sts_framing_error),
    .sts_cw_corrected     (sts_cw_corrected),
    .sts_cw_uncorr        (sts_cw_uncorr),
    .sts_cw_late          (sts_cw_late),
    .sts_decision_stale   (sts_decision_stale),
    .sts_decision_missing (sts_decision_missing),
    .scan_en              (1'b0),
    .scan_in              (4'b0000),
    .scan_out             (scan_out)
  );

  always #0.4715 clk_core = ~clk_core;

  // ----------------------------------------------------------------------
  // Reference arithmetic

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term    = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ term;
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  logic [7:0] generator [11];

  // build g(x) = (x - a^0) ... (x - a^9), generator[i] is the x^i coefficient
  task automatic build_generator();
    logic [7:0] root;
    for (int i = 0; i < 11; i++) generator[i] = 8'h00;
    generator[0] = 8'h01;
    root = 8'h01;
    for (int r = 0; r < 10; r++) begin
      for (int i = 10; i > 0; i--) begin
        generator[i] = generator[i - 1] ^ gf_multiply(generator[i], root);
      end
      generator[0] = gf_multiply(generator[0], root);
      root = gf_multiply(root, 8'h02);
    end
  endtask

  // systematic parity of 188 payload symbols, first symbol is x^197
  task automatic rs_parity(input logic [7:0] payload [188], output logic [7:0] parity [10]);
    logic [7:0] remainder [10];
    logic [7:0] feedback;
    for (int i = 0; i < 10; i++) remainder[i] = 8'h00;
    for (int n = 0; n < 188; n++) begin
      feedback = payload[n] ^ remainder[9];
      for (int i = 9; i > 0; i--) begin
        remainder[i] = remainder[i - 1] ^ gf_multiply(feedback, generator[i]);
      end
      remainder[0] = gf_multiply(feedback, generator[0]);
    end
    for (int i = 0; i < 10; i++) parity[i] = remainder[9 - i];
  endtask

  // advance the keystream by one data character, bit by bit
  function automatic logic [15:0] keystream_step(input logic [15:0] window);
    logic [15:0] w;
    logic        fresh;
    w = window;
    for (int n = 0; n < 16; n++) begin
      fresh = w[15] ^ w[12] ^ w[11] ^ w[10];
      w = {w[14:0], fresh};
    end
    return w;
  endfunction

  function automatic logic [15:0] lane_seed(input logic [1:0] index);
    case (index)
      2'd0: return 16'hFFFF;
      2'd1: return 16'hC3A5;
      2'd2: return 16'h5A3C;
      default: return 16'h1234;
    endcase
  endfunction

  function automatic int ones16(input logic [15:0] v);
    int n = 0;
    for (int i = 0; i < 16; i++) n += v[i];
    return n;
  endfunction

  function automatic int ones18(input logic [17:0] v);
    int n = 0;
    for (int i = 0; i < 18; i++) n += v[i];
    return n;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15);
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // ----------------------------------------------------------------------
  // Stream of one case

  typedef struct {
    bit          control;
    logic [15:0] code;
    logic [17:0] raw;
    bit          framed;
    int          codeword;
    int          position;
    logic [15:0] keystream;
    logic [15:0] true_payload;
    logic [15:0] received_payload;
    logic [15:0] received_body;
    int          cycle;
    int          data_index;
  } character_t;

  character_t stream [$];
  int         codeword_class [$];
  int         codeword_errors [$];
  int         codeword_first [$];
  bit         codeword_free [$];
  int         pause_at [$];
  int         pause_cycles [$];

  bit          model_framed;
  int          model_position;
  logic [15:0] model_keystream;
  int          model_data_count;

  int          case_seed;
  int          decision_loop;
  int          decision_mask_percent;

  task automatic start_case(input int seed);
    stream.delete();
    codeword_class.delete();
    codeword_errors.delete();
    codeword_first.delete();
    codeword_free.delete();
    pause_at.delete();
    pause_cycles.delete();
    model_framed     = 1'b0;
    model_position   = 0;
    model_keystream  = 16'h0000;
    model_data_count = 0;
    case_seed        = seed;
    void'($urandom(seed));
  endtask

  // encode one received character in a random form
  function automatic logic [17:0] random_form(input logic [15:0] body, input bit control_character);
    bit invert;
    invert = $urandom_range(0, 1);
    if (control_character) return invert ? {2'b11, ~body} : {2'b00, body};
    return invert ? {2'b10, ~body} : {2'b01, body};
  endfunction

  task automatic add_control(input logic [15:0] code);
    character_t c;
    c = '{default: 0};
    c.control  = 1'b1;
    c.code     = code;
    c.raw      = random_form(code, 1'b1);
    c.codeword = -1;
    if (model_framed && model_position != 0) begin
      codeword_class[codeword_class.size() - 1] = CLASS_FRAMING;
      model_framed   = 1'b0;
      model_position = 0;
    end
    if (code == CODE_SR) model_framed = 1'b1;
    if (code == CODE_SR) model_keystream = lane_seed(cfg_lane_index);
    stream.push_back(c);
  endtask

  task automatic add_data(input logic [15:0] true_payload, input logic [15:0] received_payload,
                          input int codeword, input int position);
    character_t c;
    c = '{default: 0};
    c.framed           = model_framed;
    c.codeword         = codeword;
    c.position         = position;
    c.keystream        = model_keystream;
    c.true_payload     = true_payload;
    c.received_payload = received_payload;
    c.data_index       = model_data_count;
    c.received_body    = model_framed ? (received_payload ^ model_keystream) : received_payload;
    c.raw              = random_form(c.received_body, 1'b0);
    model_data_count++;
    model_keystream = keystream_step(model_keystream);
    stream.push_back(c);
  endtask

  // Append a codeword with errors at random symbols. A truncated codeword
  // stops after that many characters.
  task automatic add_codeword(input int errors, input int truncate);
    logic [7:0] payload [188];
    logic [7:0] parity [10];
    logic [7:0] symbol [198];
    logic [7:0] received [198];
    bit         hit [198];
    int         count;
    int         index;
    int         limit;

    index = codeword_class.size();
    codeword_class.push_back(model_framed ? CLASS_CORRECTABLE : CLASS_NONE);
    codeword_errors.push_back(errors);
    codeword_first.push_back(stream.size());
    codeword_free.push_back(1'b0);

    for (int i = 0; i < 188; i++) payload[i] = 8'($urandom);
    rs_parity(payload, parity);
    for (int i = 0; i < 188; i++) symbol[i] = payload[i];
    for (int i = 0; i < 10; i++) symbol[188 + i] = parity[i];

    for (int i = 0; i < 198; i++) begin
      received[i] = symbol[i];
      hit[i] = 1'b0;
    end
    count = 0;
    while (count < errors) begin
      int p;
      p = $urandom_range(0, 197);
      if (!hit[p]) begin
        hit[p] = 1'b1;
        received[p] = symbol[p] ^ 8'($urandom_range(1, 255));
        count++;
      end
    end

    limit = (truncate >= 0) ? truncate : 99;
    for (int p = 0; p < limit; p++) begin
      add_data({symbol[2 * p], symbol[2 * p + 1]}, {received[2 * p], received[2 * p + 1]}, index, p);
    end
    if (model_framed) model_position = (limit == 99) ? 0 : limit;
    if (model_framed && errors > 5) codeword_class[index] = CLASS_UNCORRECTABLE;
  endtask

  // Append codewords that each stop after their first data characters and
  // are broken by an SR, so that they use up table entries quickly.
  task automatic add_cut_codewords(input int count, input int characters);
    for (int w = 0; w < count; w++) begin
      add_codeword(0, characters);
      add_control(CODE_SR);
    end
  endtask

  // hold delivery for some cycles before the next character
  task automatic add_pause(input int cycles);
    pause_at.push_back(stream.size());
    pause_cycles.push_back(cycles);
  endtask

  // The previous holders of the entries that the cut codewords take may still
  // get their decode results, so their outcome is free, and the cut
  // codewords are not checked either.
  task automatic free_codewords(input int first, input int last);
    for (int w = first; w <= last; w++) codeword_free[w] = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Delivery schedule

  int schedule [$];

  task automatic schedule_full_rate();
    int sent;
    int pause;
    schedule.delete();
    sent  = 0;
    pause = 0;
    while (sent < stream.size()) begin
      int n;
      int stop;

      // insert the pauses due at this character
      while (pause < pause_at.size() && pause_at[pause] <= sent) begin
        for (int k = 0; k < pause_cycles[pause]; k++) schedule.push_back(0);
        pause++;
      end

      stop = (pause < pause_at.size()) ? pause_at[pause] : stream.size();
      n = (stop - sent >= 2) ? 2 : 1;
      schedule.push_back(n);
      sent += n;
    end
  endtask

  // ----------------------------------------------------------------------
  // Expected outputs

  localparam int FORM_CONTROL = 0;
  localparam int FORM_DATA    = 1;

  // A tx_ slot is checked as a control code or a data body, since its form
  // follows the running disparity of everything sent before it.
  typedef struct {
    logic [1:0]       valid;
    logic [1:0]       check;
    int               form [2];
    logic [1:0][15:0] value;
    int               codeword [2];
  } tx_slot_t;

  typedef struct {
    logic [1:0]  valid;
    logic [1:0]  check;
    logic [3:0]  kind;
    logic [31:0] data;
    logic [7:0]  tag;
    logic [1:0]  bad;
    int          codeword [2];
  } dec_slot_t;

  tx_slot_t  tx_expect [int];
  dec_slot_t dec_expect [int];

  int checked_codewords [$];
  int codeword_mismatches [int];
  int codeword_characters [int];

  function automatic logic [1:0] decision_mask(input int n);
    logic [31:0] h;
    h = mix(n, case_seed);
    if (int'(h[15:0] % 100) >= decision_mask_percent) return 2'b00;
    return h[17:16] == 2'b00 ? 2'b11 : h[17:16];
  endfunction

  function automatic logic [15:0] decision_data(input int n);
    logic [31:0] h;
    h = mix(n + 12345, case_seed);
    return h[31:16];
  endfunction

  // Work out every output of the case, starting at absolute cycle base.
  task automatic build_expectations(input int base);
    int          next;
    logic [7:0]  payload [188];
    logic [7:0]  parity [10];
    logic [15:0] final_payload [$];

    // place the characters in cycles
    next = 0;
    for (int k = 0; k < schedule.size(); k++) begin
      for (int s = 0; s < schedule[k]; s++) begin
        stream[next].cycle = base + k;
        next++;
      end
    end

    // list the codewords whose outcome is fixed
    checked_codewords.delete();
    codeword_mismatches.delete();
    codeword_characters.delete();
    for (int w = 0; w < codeword_class.size(); w++) begin
      if (codeword_free[w]) continue;
      checked_codewords.push_back(w);
      codeword_mismatches[w] = 0;
      codeword_characters[w] = 0;
    end

    // splice and regenerate correctable codewords
    final_payload.delete();
    for (int i = 0; i < stream.size(); i++) final_payload.push_back(stream[i].received_payload);
    for (int w = 0; w < codeword_class.size(); w++) begin
      int f;
      if (codeword_class[w] != CLASS_CORRECTABLE) continue;
      f = codeword_first[w];
      for (int p = 0; p < 94; p++) begin
        logic [15:0] value;
        logic [1:0]  mask;
        value = stream[f + p].true_payload;
        mask  = decision_mask(stream[f + p].data_index);
        if (mask[1]) value[15:8] = decision_data(stream[f + p].data_index) >> 8;
        if (mask[0]) value[7:0] = decision_data(stream[f + p].data_index);
        final_payload[f + p] = value;
        payload[2 * p]     = value[15:8];
        payload[2 * p + 1] = value[7:0];
      end
      rs_parity(payload, parity);
      for (int p = 94; p < 99; p++) final_payload[f + p] = {parity[2 * (p - 94)], parity[2 * (p - 94) + 1]};
    end

    // walk the characters in order
    for (int i = 0; i < stream.size(); i++) begin
      character_t  c;
      int          cls;
      int          slot;
      bit          check;
      dec_slot_t   d;
      tx_slot_t    t;

      c     = stream[i];
      cls   = (c.framed && c.codeword >= 0) ? codeword_class[c.codeword] : -1;
      slot  = (i > 0 && stream[i - 1].cycle == c.cycle) ? 1 : 0;
      check = c.control || c.codeword < 0 || !codeword_free[c.codeword];
      if (check && c.codeword >= 0) codeword_characters[c.codeword]++;

      // the dec_ view
      d = '{default: 0};
      if (dec_expect.exists(c.cycle + DEC_LATENCY)) d = dec_expect[c.cycle + DEC_LATENCY];
      d.valid[slot]    = 1'b1;
      d.check[slot]    = check;
      d.codeword[slot] = c.codeword;
      d.tag[4 * slot +: 4] = c.control ? 4'd0 : 4'(c.data_index);
      if (c.control) begin
        d.kind[2 * slot +: 2]   = 2'd2;
        d.data[16 * slot +: 16] = (c.code == CODE_SR) ? 16'd0 : (c.code == CODE_SSB) ? 16'd1 : 16'd2;
      end else if (c.framed) begin
        d.kind[2 * slot +: 2]   = (c.position < 94) ? 2'd0 : 2'd1;
        d.data[16 * slot +: 16] = (cls == CLASS_CORRECTABLE) ? c.true_payload : c.received_payload;
        d.bad[slot]             = (cls != CLASS_CORRECTABLE);
      end else begin
        d.kind[2 * slot +: 2]   = 2'd3;
        d.data[16 * slot +: 16] = c.received_body;
      end
      dec_expect[c.cycle + DEC_LATENCY] = d;

      // the tx_ view
      t = '{default: 0};
      if (tx_expect.exists(c.cycle + LANE_LATENCY)) t = tx_expect[c.cycle + LANE_LATENCY];
      t.valid[slot]    = 1'b1;
      t.check[slot]    = check;
      t.codeword[slot] = c.codeword;
      if (c.control) begin
        t.form[slot]  = FORM_CONTROL;
        t.value[slot] = c.code;
      end else begin
        t.form[slot]  = FORM_DATA;
        t.value[slot] = c.framed ? (final_payload[i] ^ c.keystream) : c.received_body;
      end
      tx_expect[c.cycle + LANE_LATENCY] = t;
    end
  endtask

  // ----------------------------------------------------------------------
  // Running the device

  int cycle_count;
  int errors_found;
  int checked_tx;
  int checked_dec;
  int disparity;

  typedef struct {
    int          cycle;
    logic [1:0]  valid;
    logic [7:0]  tag;
    logic [3:0]  mask;
    logic [31:0] data;
  } decision_t;

  decision_t pending [$];
  int        decision_count;

  task automatic report_error(input int codeword, input string message);
    errors_found++;
    if (codeword >= 0 && codeword_mismatches.exists(codeword)) codeword_mismatches[codeword]++;
    if (errors_found <= 20) begin
      if (codeword >= 0) $display("ERROR cycle %0d: codeword %0d: %s", cycle_count, codeword, message);
      else $display("ERROR cycle %0d: %s", cycle_count, message);
    end
  endtask

  // the form the transmitter must choose for a character from the disparity
  function automatic logic [17:0] expected_form(input int form, input logic [15:0] value);
    if (form == FORM_CONTROL) return (disparity > 0) ? {2'b00, value} : {2'b11, ~value};
    if (disparity > 0) return (ones16(value) <= 8) ? {2'b01, value} : {2'b10, ~value};
    return (ones16(value) >= 8) ? {2'b01, value} : {2'b10, ~value};
  endfunction

  // check the outputs of this cycle and queue the decisions for its dec_ characters
  task automatic check_outputs();
    tx_slot_t  t;
    dec_slot_t d;
    decision_t decision;
    int        placed;

    t = '{default: 0};
    if (tx_expect.exists(cycle_count)) t = tx_expect[cycle_count];
    if (tx_valid !== t.valid) begin
      report_error(-1, $sformatf("tx_valid %b, expected %b", tx_valid, t.valid));
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic [17:0] seen;
        logic [17:0] wanted;
        seen = tx_data[18 * s +: 18];
        if (!t.valid[s]) begin
          if (seen !== 18'd0) report_error(-1, $sformatf("tx slot %0d empty but %h", s, seen));
          continue;
        end
        wanted = expected_form(t.form[s], t.value[s]);
        if (t.check[s] && seen !== wanted) begin
          report_error(t.codeword[s], $sformatf("tx slot %0d %h, expected %h", s, seen, wanted));
        end
        if (t.check[s]) checked_tx++;

        // follow the disparity of what was sent, checked or not
        disparity += ones18(seen) - 9;
        if (disparity > 31) disparity = 31;
        if (disparity < -31) disparity = -31;
      end
    end

    d = '{default: 0};
    if (dec_expect.exists(cycle_count)) d = dec_expect[cycle_count];
    if (dec_valid !== d.valid) begin
      report_error(-1, $sformatf("dec_valid %b, expected %b", dec_valid, d.valid));
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (!d.check[s]) continue;
        if (dec_kind[2 * s +: 2] !== d.kind[2 * s +: 2] || dec_data[16 * s +: 16] !== d.data[16 * s +: 16]
            || dec_tag[4 * s +: 4] !== d.tag[4 * s +: 4] || dec_bad[s] !== d.bad[s]) begin
          report_error(d.codeword[s], $sformatf("dec slot %0d kind %0d data %h tag %0d bad %b, expected kind %0d data %h tag %0d bad %b", s,
                                                dec_kind[2 * s +: 2], dec_data[16 * s +: 16], dec_tag[4 * s +: 4], dec_bad[s],
                                                d.kind[2 * s +: 2], d.data[16 * s +: 16], d.tag[4 * s +: 4], d.bad[s]));
        end
        checked_dec++;
      end
    end

    // Answer every data character as a well-behaved top would, from the
    // expected stream, so that a free character cannot shift the decisions.
    decision = '{default: 0};
    decision.cycle = cycle_count + decision_loop;
    placed = 0;
    for (int s = 0; s < 2; s++) begin
      if (d.valid[s] && d.kind[2 * s +: 2] != 2'd2) begin
        decision.valid[placed]           = 1'b1;
        decision.tag[4 * placed +: 4]    = d.tag[4 * s +: 4];
        decision.mask[2 * placed +: 2]   = decision_mask(decision_count);
        decision.data[16 * placed +: 16] = decision_data(decision_count);
        decision_count++;
        placed++;
      end
    end
    if (placed > 0) pending.push_back(decision);
  endtask

  task automatic drive_decisions();
    spl_valid = 2'b00;
    spl_tag   = '0;
    spl_mask  = '0;
    spl_data  = '0;
    if (pending.size() > 0 && pending[0].cycle == cycle_count) begin
      spl_valid = pending[0].valid;
      spl_tag   = pending[0].tag;
      spl_mask  = pending[0].mask;
      spl_data  = pending[0].data;
      void'(pending.pop_front());
    end
  endtask

  // one clock cycle: drive inputs at the falling edge, check outputs there
  task automatic step_cycle(input logic [1:0] valid, input logic [35:0] data);
    @(negedge clk_core);
    cycle_count++;
    check_outputs();
    rst_core_n = 1'b1;
    rx_valid = valid;
    rx_data  = data;
    drive_decisions();
  endtask

  task automatic apply_reset(input int cycles);
    pending.delete();
    decision_count = 0;
    disparity = 0;
    rst_core_n = 1'b0;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_core);
      cycle_count++;
      rx_valid  = 2'b00;
      rx_data   = '0;
      spl_valid = 2'b00;
    end
    tx_expect.delete();
    dec_expect.delete();
  endtask

  // drive the case from the next cycle on and report each checked codeword
  task automatic run_case(input string name);
    int base;
    int next;
    int failed;
    base = cycle_count + 1;
    build_expectations(base);
    $display("case %s: %0d characters, %0d codewords, %0d cycles from cycle %0d", name,
             stream.size(), codeword_class.size(), schedule.size(), base);
    next = 0;
    for (int k = 0; k < schedule.size(); k++) begin
      logic [1:0]  valid;
      logic [35:0] data;
      valid = 2'b00;
      data  = '0;
      for (int s = 0; s < schedule[k]; s++) begin
        valid[s] = 1'b1;
        data[18 * s +: 18] = stream[next].raw;
        next++;
      end
      step_cycle(valid, data);
    end
    for (int k = 0; k < LANE_LATENCY + 10; k++) step_cycle(2'b00, '0);

    failed = 0;
    foreach (checked_codewords[n]) begin
      int w;
      w = checked_codewords[n];
      if (codeword_mismatches[w] != 0) failed++;
      $display("  codeword %0d (%0d errors, entry %0d): %0d characters checked, %0d mismatches", w, codeword_errors[w],
               w % 8, codeword_characters[w], codeword_mismatches[w]);
    end
    $display("  %0d of %0d checked codewords wrong", failed, checked_codewords.size());
  endtask

  // ----------------------------------------------------------------------
  // Cases

  initial begin
    cycle_count  = 0;
    errors_found = 0;
    checked_tx   = 0;
    checked_dec  = 0;
    build_generator();

    // Codeword 7 holds entry 7 with five errors, and seven cut codewords
    // bring entry 7 round to codeword 15 before codeword 7 is decoded.
    $display("phase: entry 7 reused before its codeword is decoded");
    decision_loop = 8;
    decision_mask_percent = 40;
    cfg_lane_index = 2'd1;
    apply_reset(3);
    start_case(901);
    add_control(CODE_SR);
    for (int w = 0; w < 7; w++) add_codeword(1, -1);
    add_codeword(5, -1);
    add_cut_codewords(7, 1);
    add_codeword(2, -1);
    add_codeword(1, -1);
    add_control(CODE_GAP);
    free_codewords(0, 14);
    schedule_full_rate();
    run_case("reuse after five errors");

    // the same with an uncorrectable holder and a clean successor, on another
    // lane index and with decisions at the deadline
    $display("phase: uncorrectable holder, clean successor");
    decision_loop = 21;
    decision_mask_percent = 70;
    cfg_lane_index = 2'd3;
    apply_reset(3);
    start_case(902);
    add_control(CODE_SR);
    for (int w = 0; w < 7; w++) add_codeword(0, -1);
    add_codeword(7, -1);
    add_cut_codewords(7, 2);
    add_codeword(0, -1);
    add_codeword(3, -1);
    add_control(CODE_GAP);
    free_codewords(0, 14);
    schedule_full_rate();
    run_case("reuse after an uncorrectable codeword");

    // Every entry in turn gets a holder with errors, seven cut codewords and
    // its reuse, then seven more cut codewords and a second well-formed
    // codeword, which sees any stale mark that the reuse left behind. Each
    // checked codeword is followed by a pause so that no cut codeword takes
    // its entry while read B still needs it.
    $display("phase: every entry reused before its codeword is decoded");
    decision_loop = 13;
    decision_mask_percent = 50;
    cfg_lane_index = 2'd2;
    apply_reset(3);
    start_case(903);
    add_control(CODE_SR);
    for (int entry = 0; entry < 8; entry++) begin
      int holder;
      holder = codeword_class.size();
      add_codeword(5 - entry % 2, -1);
      add_cut_codewords(7, 1 + entry % 2);
      add_codeword(2 + entry % 4, -1);
      add_pause(ENTRY_RELEASE);
      add_cut_codewords(7, 1);
      add_codeword(1 + (3 * entry) % 5, -1);
      add_pause(ENTRY_RELEASE);
      free_codewords(holder, holder + 7);
      free_codewords(holder + 9, holder + 15);
    end
    add_control(CODE_GAP);
    schedule_full_rate();
    run_case("reuse on every entry");

    $display("checked %0d tx characters and %0d dec characters", checked_tx, checked_dec);
    if (errors_found == 0 && checked_tx > 300) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors_found);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
