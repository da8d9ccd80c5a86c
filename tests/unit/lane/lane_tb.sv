// Lane partition smoke bench

module lane_tb;

  localparam int LANE_LATENCY = 220;
  localparam int DEC_LATENCY  = 192;

  localparam logic [15:0] CODE_SR  = 16'h3C5A;
  localparam logic [15:0] CODE_SSB = 16'hC3A5;
  localparam logic [15:0] CODE_GAP = 16'h55AA;

  localparam int CLASS_CORRECTABLE   = 0;
  localparam int CLASS_UNCORRECTABLE = 1;
  localparam int CLASS_FRAMING       = 2;
  localparam int CLASS_LATE          = 3;
  localparam int CLASS_NONE          = 4;

  // delivery rates of the random runs, characters per thousand cycles
  localparam int RATES [4] = '{629, 1000, 2000, 800};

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

  // Take the clock period from the run, 943 ps unless told
  real half_period_ns = 0.4715;
  real period_ns;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
  end

  always #(half_period_ns) clk_core = ~clk_core;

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

  function automatic bit is_code(input logic [15:0] v);
    return v == CODE_SR || v == CODE_SSB || v == CODE_GAP;
  endfunction

  // simple deterministic hash for decisions
  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15);
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // ----------------------------------------------------------------------
  // Stream of one segment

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
    bit          violation;
    int          cycle;
    int          data_index;
  } character_t;

  character_t stream [$];
  int         codeword_class [$];
  int         codeword_errors [$];
  int         codeword_first [$];
  int         codeword_last [$];

  bit          model_framed;
  int          model_position;
  logic [15:0] model_keystream;
  int          model_data_count;

  int          segment_seed;
  int          decision_loop;
  bit          decision_enable;
  int          decision_mask_percent;

  task automatic start_segment(input int seed);
    stream.delete();
    codeword_class.delete();
    codeword_errors.delete();
    codeword_first.delete();
    codeword_last.delete();
    model_framed     = 1'b0;
    model_position   = 0;
    model_keystream  = 16'h0000;
    model_data_count = 0;
    segment_seed     = seed;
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
    c.control = 1'b1;
    c.code    = code;
    c.raw     = random_form(code, 1'b1);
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

  // a data character with its received symbols
  task automatic add_data(input logic [15:0] true_payload, input logic [15:0] received_payload,
                          input bit violation, input int codeword, input int position);
    character_t c;
    logic [15:0] body;
    c = '{default: 0};
    c.framed           = model_framed;
    c.codeword         = codeword;
    c.position         = position;
    c.keystream        = model_keystream;
    c.true_payload     = true_payload;
    c.received_payload = received_payload;
    c.data_index       = model_data_count;
    body = model_framed ? (received_payload ^ model_keystream) : received_payload;
    c.received_body = body;
    c.raw = random_form(body, 1'b0);
    if (violation) begin
      // keep the received bits, break the header
      logic [1:0] header;
      header = $urandom_range(0, 1) ? 2'b11 : 2'b00;
      if (!(header == 2'b00 && is_code(c.raw[15:0])) && !(header == 2'b11 && is_code(~c.raw[15:0]))) begin
        c.raw[17:16]      = header;
        c.violation       = 1'b1;
        c.received_body   = c.raw[15:0];
        c.received_payload = model_framed ? (c.raw[15:0] ^ model_keystream) : c.raw[15:0];
      end
    end
    model_data_count++;
    model_keystream = keystream_step(model_keystream);
    stream.push_back(c);
  endtask

  task automatic add_unframed(input int count);
    for (int i = 0; i < count; i++) begin
      logic [15:0] v;
      v = 16'($urandom);
      add_data(v, v, $urandom_range(0, 9) == 0, -1, 0);
    end
  endtask

  // Append a codeword with errors at random symbols and violations at random
  // characters. A truncated codeword stops after that many characters.
  task automatic add_codeword(input int errors, input int violations, input int truncate);
    logic [7:0] payload [188];
    logic [7:0] parity [10];
    logic [7:0] symbol [198];
    logic [7:0] received [198];
    bit         hit [198];
    bit         broken [99];
    int         count;
    int         index;
    int         limit;

    index = codeword_class.size();
    codeword_class.push_back(model_framed ? CLASS_CORRECTABLE : CLASS_NONE);
    codeword_errors.push_back(0);
    codeword_first.push_back(stream.size());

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

    for (int i = 0; i < 99; i++) broken[i] = 1'b0;
    for (int v = 0; v < violations; v++) broken[$urandom_range(0, 98)] = 1'b1;

    limit = (truncate >= 0) ? truncate : 99;
    for (int p = 0; p < limit; p++) begin
      add_data({symbol[2 * p], symbol[2 * p + 1]}, {received[2 * p], received[2 * p + 1]}, broken[p], index, p);
    end
    if (model_framed) model_position = (limit == 99) ? 0 : limit;
    codeword_last.push_back(stream.size() - 1);

    // count the symbols that arrive wrong, violations included
    count = 0;
    for (int p = 0; p < limit; p++) begin
      character_t c;
      c = stream[codeword_first[index] + p];
      if (c.received_payload[15:8] != c.true_payload[15:8]) count++;
      if (c.received_payload[7:0] != c.true_payload[7:0]) count++;
    end
    codeword_errors[index] = count;
    if (model_framed && count > 5) codeword_class[index] = CLASS_UNCORRECTABLE;
  endtask

  // Append random traffic: codewords with 0 to 7 errors and violations,
  // control characters between them, and now and then a codeword broken by
  // an SR, or by another control character and followed by unframed
  // characters and an SR.
  task automatic add_random_traffic(input int codewords);
    for (int w = 0; w < codewords; w++) begin
      int pick;
      int errors;
      pick = $urandom_range(0, 99);
      if (pick < 4) begin
        add_codeword($urandom_range(0, 3), 0, $urandom_range(1, 98));
        add_control(CODE_SR);
      end else if (pick < 10) begin
        add_codeword($urandom_range(0, 3), 0, $urandom_range(1, 98));
        add_control($urandom_range(0, 1) ? CODE_GAP : CODE_SSB);
        add_unframed($urandom_range(20, 40));
        if ($urandom_range(0, 1)) add_control(CODE_SSB);
        add_control(CODE_SR);
      end else begin
        pick = $urandom_range(0, 99);
        errors = (pick < 20) ? 0 : (pick < 80) ? $urandom_range(1, 5) : $urandom_range(6, 7);
        add_codeword(errors, ($urandom_range(0, 4) == 0) ? $urandom_range(1, 2) : 0, -1);
      end
      pick = $urandom_range(0, 99);
      if (pick < 30) add_control(CODE_GAP);
      else if (pick < 40) add_control(CODE_SSB);
      else if (pick < 45) add_control(CODE_SR);
    end
  endtask

  // ----------------------------------------------------------------------
  // Delivery schedule of the segment

  int schedule [$];

  // Deliver at an average rate in characters per thousand cycles, jittered
  // by holding a character back to pair it with the next.
  task automatic schedule_rate(input int per_thousand, input int stall_at, input int stall_cycles);
    int sent;
    int credit;
    int hold;
    sent   = 0;
    credit = 0;
    hold   = 0;
    schedule.delete();
    while (sent < stream.size()) begin
      int n;
      if (sent == stall_at && stall_cycles > 0) begin
        for (int k = 0; k < stall_cycles; k++) schedule.push_back(0);
        stall_cycles = 0;
      end
      credit += per_thousand;
      n = 0;
      while (credit >= 1000 && n < 2) begin
        credit -= 1000;
        n++;
      end
      if (per_thousand >= 625 && per_thousand < 1000 && n == 1 && hold == 0 && $urandom_range(0, 7) == 0) begin
        hold = 1;
        n = 0;
      end else if (hold == 1 && n == 1) begin
        hold = 0;
        n = 2;
      end
      if (stall_at >= 0 && stall_cycles > 0 && sent < stall_at && sent + n > stall_at) n = stall_at - sent;
      if (sent + n > stream.size()) n = stream.size() - sent;
      schedule.push_back(n);
      sent += n;
    end
  endtask

  // Hold delivery in the middle of every codeword, so that each one is late
  task automatic stall_codewords(input int stall_cycles);
    int stretched [$];
    int sent;
    int w;
    sent = 0;
    w = 0;
    foreach (schedule[k]) begin
      if (w < codeword_first.size() && sent + schedule[k] > codeword_first[w] + 50) begin
        for (int s = 0; s < stall_cycles; s++) stretched.push_back(0);
        w++;
      end
      stretched.push_back(schedule[k]);
      sent += schedule[k];
    end
    schedule = stretched;
  endtask

  // ----------------------------------------------------------------------
  // Expected outputs

  typedef struct {
    logic [1:0]  valid;
    logic [35:0] data;
  } tx_slot_t;

  typedef struct {
    logic [1:0]  valid;
    logic [3:0]  kind;
    logic [31:0] data;
    logic [7:0]  tag;
    logic [1:0]  bad;
  } dec_slot_t;

  tx_slot_t  tx_expect [int];
  dec_slot_t dec_expect [int];

  int longest_span;
  int expect_violations;
  int expect_framing;
  int expect_corrected;
  int expect_uncorrectable;
  int expect_late;
  int expect_data;

  function automatic logic [1:0] decision_mask(input int n);
    logic [31:0] h;
    h = mix(n, segment_seed);
    if (!decision_enable) return 2'b00;
    if (int'(h[15:0] % 100) >= decision_mask_percent) return 2'b00;
    return h[17:16] == 2'b00 ? 2'b11 : h[17:16];
  endfunction

  function automatic logic [15:0] decision_data(input int n);
    logic [31:0] h;
    h = mix(n + 12345, segment_seed);
    return h[31:16];
  endfunction

  // Work out every output of the segment, starting at absolute cycle base.
  // Characters at or after cut never enter.
  task automatic build_expectations(input int base, input int cut);
    int          cycle;
    int          next;
    int          disparity;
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

    // classify late codewords
    longest_span = 0;
    for (int w = 0; w < codeword_class.size(); w++) begin
      int span;
      if (codeword_class[w] == CLASS_FRAMING || codeword_class[w] == CLASS_NONE) continue;
      span = stream[codeword_last[w]].cycle - stream[codeword_first[w]].cycle;
      if (span > 175) codeword_class[w] = CLASS_LATE;
      else if (span > longest_span) longest_span = span;
      else if (span > 159) $display("note: codeword %0d has span %0d, outcome not specified", w, span);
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
    disparity = 0;
    for (int i = 0; i < stream.size(); i++) begin
      character_t  c;
      int          cls;
      int          slot;
      logic [17:0] out;
      logic [15:0] body;
      logic [15:0] dec_value;
      logic [1:0]  dec_kind_value;
      bit          bad;
      int          change;

      c = stream[i];
      if (c.cycle >= cut) break;
      cls  = (c.framed && c.codeword >= 0) ? codeword_class[c.codeword] : -1;
      slot = (i > 0 && stream[i - 1].cycle == c.cycle) ? 1 : 0;

      // the dec_ view
      bad = 1'b0;
      if (c.control) begin
        dec_kind_value = 2'd2;
        dec_value = (c.code == CODE_SR) ? 16'd0 : (c.code == CODE_SSB) ? 16'd1 : 16'd2;
      end else if (c.framed) begin
        dec_kind_value = (c.position < 94) ? 2'd0 : 2'd1;
        dec_value = (cls == CLASS_CORRECTABLE) ? c.true_payload : c.received_payload;
        bad = (cls != CLASS_CORRECTABLE);
      end else begin
        dec_kind_value = 2'd3;
        dec_value = c.received_body;
      end

      begin
        dec_slot_t entry;
        entry = '{default: 0};
        if (dec_expect.exists(c.cycle + DEC_LATENCY)) entry = dec_expect[c.cycle + DEC_LATENCY];
        entry.valid[slot]            = 1'b1;
        entry.kind[2 * slot +: 2]    = dec_kind_value;
        entry.data[16 * slot +: 16]  = dec_value;
        entry.tag[4 * slot +: 4]     = c.control ? 4'd0 : 4'(c.data_index);
        entry.bad[slot]              = bad;
        dec_expect[c.cycle + DEC_LATENCY] = entry;
      end

      // the tx_ view, forms chosen from the running disparity
      if (c.control) begin
        out = (disparity > 0) ? {2'b00, c.code} : {2'b11, ~c.code};
        change = (disparity > 0) ? -1 : 1;
      end else if (c.violation && cls != CLASS_CORRECTABLE) begin
        out = c.raw;
        change = ones18(out) - 9;
      end else begin
        body = c.framed ? (final_payload[i] ^ c.keystream) : c.received_body;
        if (disparity > 0) out = (ones16(body) <= 8) ? {2'b01, body} : {2'b10, ~body};
        else out = (ones16(body) >= 8) ? {2'b01, body} : {2'b10, ~body};
        change = ones18(out) - 9;
      end
      disparity += change;
      if (disparity > 31) disparity = 31;
      if (disparity < -31) disparity = -31;

      begin
        tx_slot_t entry;
        entry = '{default: 0};
        if (tx_expect.exists(c.cycle + LANE_LATENCY)) entry = tx_expect[c.cycle + LANE_LATENCY];
        entry.valid[slot]           = 1'b1;
        entry.data[18 * slot +: 18] = out;
        tx_expect[c.cycle + LANE_LATENCY] = entry;
      end

      // status the device must report
      if (c.violation) expect_violations++;
      if (!c.control) expect_data++;
    end

    for (int w = 0; w < codeword_class.size(); w++) begin
      if (stream[codeword_first[w]].cycle + DEC_LATENCY >= cut) continue;
      case (codeword_class[w])
        CLASS_NONE: ;
        CLASS_FRAMING: expect_framing++;
        CLASS_LATE: expect_late++;
        CLASS_UNCORRECTABLE: expect_uncorrectable++;
        default: begin
          if (codeword_errors[w] > 0) expect_corrected++;
        end
      endcase
    end
  endtask

  // ----------------------------------------------------------------------
  // Running the device

  int cycle_count;
  int errors_found;
  int checked_tx;
  int checked_dec;
  int quiet_until;

  int seen_violations;
  int seen_framing;
  int seen_corrected;
  int seen_uncorrectable;
  int seen_late;
  int seen_stale;
  int seen_missing;

  // decisions waiting for their spl_ cycle
  typedef struct {
    int          cycle;
    logic [1:0]  valid;
    logic [7:0]  tag;
    logic [3:0]  mask;
    logic [31:0] data;
  } decision_t;

  decision_t pending [$];
  int        decision_count;

  task automatic report_error(input string message);
    errors_found++;
    if (errors_found <= 20) $display("ERROR cycle %0d: %s", cycle_count, message);
  endtask

  // check outputs of this cycle and queue the decisions for the dec_ characters
  task automatic check_outputs();
    tx_slot_t  t;
    dec_slot_t d;
    decision_t decision;
    int        placed;

    t = '{default: 0};
    if (tx_expect.exists(cycle_count)) t = tx_expect[cycle_count];
    if (tx_valid !== t.valid || tx_data !== t.data) begin
      report_error($sformatf("tx valid %b data %h, expected valid %b data %h", tx_valid, tx_data, t.valid, t.data));
    end
    if (t.valid != 2'b00) checked_tx++;

    d = '{default: 0};
    if (dec_expect.exists(cycle_count)) d = dec_expect[cycle_count];
    if (dec_valid !== d.valid) begin
      report_error($sformatf("dec_valid %b, expected %b", dec_valid, d.valid));
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (d.valid[s] && (dec_kind[2 * s +: 2] !== d.kind[2 * s +: 2] || dec_data[16 * s +: 16] !== d.data[16 * s +: 16]
                           || dec_tag[4 * s +: 4] !== d.tag[4 * s +: 4] || dec_bad[s] !== d.bad[s])) begin
          report_error($sformatf("dec slot %0d kind %0d data %h tag %0d bad %b, expected kind %0d data %h tag %0d bad %b", s,
                                 dec_kind[2 * s +: 2], dec_data[16 * s +: 16], dec_tag[4 * s +: 4], dec_bad[s],
                                 d.kind[2 * s +: 2], d.data[16 * s +: 16], d.tag[4 * s +: 4], d.bad[s]));
        end
      end
    end
    if (d.valid != 2'b00) checked_dec++;

    // answer every data character after the loop delay
    decision = '{default: 0};
    decision.cycle = cycle_count + decision_loop;
    placed = 0;
    for (int s = 0; s < 2; s++) begin
      if (dec_valid[s] && dec_kind[2 * s +: 2] != 2'd2) begin
        decision.valid[placed]          = 1'b1;
        decision.tag[4 * placed +: 4]   = dec_tag[4 * s +: 4];
        decision.mask[2 * placed +: 2]  = decision_mask(decision_count);
        decision.data[16 * placed +: 16] = decision_data(decision_count);
        decision_count++;
        placed++;
      end
    end
    if (placed > 0) pending.push_back(decision);

    seen_violations    += sts_code_violation[0] + sts_code_violation[1];
    seen_framing       += sts_framing_error;
    seen_corrected     += sts_cw_corrected;
    seen_uncorrectable += sts_cw_uncorr;
    seen_late          += sts_cw_late;
    seen_stale         += sts_decision_stale[0] + sts_decision_stale[1];
    seen_missing       += sts_decision_missing[0] + sts_decision_missing[1];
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

  task automatic clear_counts();
    expect_violations = 0;
    expect_framing = 0;
    expect_corrected = 0;
    expect_uncorrectable = 0;
    expect_late = 0;
    expect_data = 0;
    seen_violations = 0;
    seen_framing = 0;
    seen_corrected = 0;
    seen_uncorrectable = 0;
    seen_late = 0;
    seen_stale = 0;
    seen_missing = 0;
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
    rst_core_n = 1'b0;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_core);
      cycle_count++;
      rx_valid = 2'b00;
      rx_data  = '0;
      spl_valid = 2'b00;
    end
    // drop whatever was in flight, release with the next characters
    tx_expect.delete();
    dec_expect.delete();
  endtask

  // Drive the segment from the next cycle on, stop early at cut cycles.
  task automatic run_segment(input string name, input int cut_after, input int drain);
    int base;
    int next;
    int cut;
    int stale_before;
    int missing_before;
    base = cycle_count + 1;
    cut = (cut_after >= 0) ? base + cut_after : 32'h7FFFFFFF;
    build_expectations(base, cut);
    $display("segment %s: %0d characters, %0d codewords, longest span %0d, %0d cycles from cycle %0d", name,
             stream.size(), codeword_class.size(), longest_span, schedule.size(), base);
    next = 0;
    for (int k = 0; k < schedule.size() && base + k < cut; k++) begin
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
    for (int k = 0; k < drain; k++) step_cycle(2'b00, '0);
  endtask

  task automatic check_counts(input string name, input bit decisions_on_time);
    if (seen_violations != expect_violations) report_error($sformatf("%s: %0d code violations, expected %0d", name, seen_violations, expect_violations));
    if (seen_framing != expect_framing) report_error($sformatf("%s: %0d framing errors, expected %0d", name, seen_framing, expect_framing));
    if (seen_corrected != expect_corrected) report_error($sformatf("%s: %0d corrected, expected %0d", name, seen_corrected, expect_corrected));
    if (seen_uncorrectable != expect_uncorrectable) report_error($sformatf("%s: %0d uncorrectable, expected %0d", name, seen_uncorrectable, expect_uncorrectable));
    if (seen_late != expect_late) report_error($sformatf("%s: %0d late, expected %0d", name, seen_late, expect_late));
    if (decisions_on_time && (seen_stale != 0 || seen_missing != 0)) report_error($sformatf("%s: %0d stale and %0d missing decisions", name, seen_stale, seen_missing));
    $display("  counts: violations %0d framing %0d corrected %0d uncorrectable %0d late %0d stale %0d missing %0d",
             seen_violations, seen_framing, seen_corrected, seen_uncorrectable, seen_late, seen_stale, seen_missing);
  endtask

  // ----------------------------------------------------------------------
  // Segments

  initial begin
    cycle_count  = 0;
    errors_found = 0;
    checked_tx   = 0;
    checked_dec  = 0;
    build_generator();

    decision_loop = 8;
    decision_enable = 1'b1;
    decision_mask_percent = 40;

    // corrections of 0 to 5 errors, violations, splice, characters from the first cycle
    $display("phase: correction and splice");
    clear_counts();
    apply_reset(4);
    start_segment(11);
    add_unframed(7);
    add_control(CODE_SSB);
    add_unframed(3);
    add_control(CODE_SR);
    for (int e = 0; e <= 5; e++) begin
      add_codeword(e, (e == 3) ? 2 : 0, -1);
      if (e % 2 == 1) add_control(CODE_GAP);
      if (e == 2) add_control(CODE_SSB);
    end
    add_codeword(5, 0, -1);
    add_codeword(0, 1, -1);
    add_control(CODE_GAP);
    schedule_rate(629, -1, 0);
    run_segment("correction", -1, 260);
    check_counts("correction", 1'b1);

    // uncorrectable codewords at the worst span
    $display("phase: uncorrectable at the worst span");
    clear_counts();
    apply_reset(3);
    start_segment(22);
    add_control(CODE_SR);
    add_codeword(5, 0, -1);
    add_codeword(6, 0, -1);
    add_codeword(5, 1, -1);
    add_codeword(7, 2, -1);
    add_codeword(6, 0, -1);
    add_codeword(1, 0, -1);
    schedule_rate(617, -1, 0);
    run_segment("uncorrectable", -1, 260);
    check_counts("uncorrectable", 1'b1);

    // framing errors, SSB does not reframe, SR does
    $display("phase: framing");
    clear_counts();
    apply_reset(3);
    start_segment(33);
    add_control(CODE_SR);
    add_codeword(2, 0, -1);
    add_codeword(3, 0, 40);
    add_control(CODE_GAP);
    add_unframed(20);
    add_control(CODE_SSB);
    add_unframed(120);
    add_control(CODE_SR);
    add_codeword(4, 0, -1);
    add_codeword(0, 0, 1);
    add_control(CODE_SR);
    add_codeword(5, 0, -1);
    add_codeword(1, 0, 57);
    add_control(CODE_SR);
    add_codeword(3, 0, -1);
    add_codeword(1, 0, 98);
    add_control(CODE_SSB);
    add_unframed(5);
    add_control(CODE_SR);
    add_codeword(2, 0, -1);
    schedule_rate(1300, -1, 0);
    run_segment("framing", -1, 260);
    check_counts("framing", 1'b1);

    // a codeword stalled past 175 cycles is late
    $display("phase: late codeword");
    clear_counts();
    apply_reset(3);
    start_segment(44);
    add_control(CODE_SR);
    add_codeword(2, 0, -1);
    add_codeword(3, 1, -1);
    add_codeword(1, 0, -1);
    schedule_rate(629, 99 + 1 + 50, 140);
    run_segment("late", -1, 260);
    check_counts("late", 1'b1);

    // the same at full rate, the late codeword starting in slot 0
    clear_counts();
    apply_reset(3);
    start_segment(45);
    add_control(CODE_SR);
    add_codeword(2, 0, -1);
    add_codeword(3, 0, -1);
    add_codeword(1, 0, -1);
    schedule_rate(2000, 99 + 1 + 50, 160);
    run_segment("late at full rate", -1, 260);
    check_counts("late at full rate", 1'b1);

    // a late codeword in every table entry, and entry 0 again
    clear_counts();
    apply_reset(3);
    start_segment(46);
    add_control(CODE_SR);
    for (int w = 0; w < 9; w++) add_codeword(2, w % 2, -1);
    schedule_rate(2000, -1, 0);
    stall_codewords(140);
    run_segment("late in every entry", -1, 260);
    check_counts("late in every entry", 1'b1);
    if (seen_late != 9) report_error($sformatf("late in every entry: %0d late codewords, expected 9", seen_late));

    // two characters every cycle, decisions at the deadline
    $display("phase: full rate, decisions at the deadline");
    clear_counts();
    decision_loop = 21;
    decision_mask_percent = 70;
    apply_reset(3);
    start_segment(55);
    add_control(CODE_SR);
    for (int w = 0; w < 8; w++) add_codeword(w % 6, w % 2, -1);
    schedule_rate(2000, -1, 0);
    run_segment("deadline", -1, 260);
    check_counts("deadline", 1'b1);

    // decisions one cycle past the deadline are stale, nothing is spliced
    $display("phase: decisions past the deadline");
    clear_counts();
    decision_loop = 22;
    apply_reset(3);
    start_segment(66);
    add_control(CODE_SR);
    for (int w = 0; w < 4; w++) add_codeword(2, 0, -1);
    decision_enable = 1'b0;
    schedule_rate(800, -1, 0);
    run_segment("stale", -1, 260);
    check_counts("stale", 1'b0);
    if (seen_missing != expect_data) report_error($sformatf("stale: %0d missing, expected %0d", seen_missing, expect_data));
    if (seen_stale < expect_data - 4 || seen_stale > expect_data) report_error($sformatf("stale: %0d stale drops for %0d decisions", seen_stale, expect_data));
    decision_enable = 1'b1;
    decision_loop = 8;
    decision_mask_percent = 40;

    // reset in mid-traffic, then traffic from the first cycle after it
    $display("phase: reset in mid-traffic");
    clear_counts();
    apply_reset(3);
    start_segment(77);
    add_control(CODE_SR);
    for (int w = 0; w < 4; w++) add_codeword(3, 0, -1);
    schedule_rate(629, -1, 0);
    run_segment("before reset", 400, 0);
    apply_reset(2);
    clear_counts();
    start_segment(78);
    add_unframed(3);
    add_control(CODE_SR);
    for (int w = 0; w < 3; w++) add_codeword(4, 1, -1);
    schedule_rate(1000, -1, 0);
    run_segment("after reset", -1, 260);
    check_counts("after reset", 1'b1);

    // random traffic at several rates, lane indices and loop delays
    for (int run = 0; run < 6; run++) begin
      $display("phase: random traffic %0d", run);
      clear_counts();
      cfg_lane_index = 2'(run);
      decision_loop = $urandom_range(6, 21);
      decision_mask_percent = $urandom_range(0, 100);
      apply_reset($urandom_range(2, 4));
      start_segment(100 + run);
      add_unframed($urandom_range(0, 5));
      add_control(CODE_SR);
      add_random_traffic(12);
      schedule_rate(RATES[run % 4], -1, 0);
      run_segment("random", -1, 260);
      check_counts("random", 1'b1);
    end

    $display("checked %0d tx cycles and %0d dec cycles", checked_tx, checked_dec);
    if (errors_found == 0 && checked_tx > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors_found);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
