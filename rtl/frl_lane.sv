// FRL lane partition

module frl_lane
  import lane_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [1:0]  rx_valid,
  input  logic [35:0] rx_data,
  output logic [1:0]  tx_valid,
  output logic [35:0] tx_data,

  input  logic [1:0]  cfg_lane_index,

  output logic [1:0]  dec_valid,
  output logic [3:0]  dec_kind,
  output logic [31:0] dec_data,
  output logic [7:0]  dec_tag,
  output logic [1:0]  dec_bad,

  input  logic [1:0]  spl_valid,
  input  logic [7:0]  spl_tag,
  input  logic [3:0]  spl_mask,
  input  logic [31:0] spl_data,

  output logic [1:0]  sts_code_violation,
  output logic        sts_framing_error,
  output logic        sts_cw_corrected,
  output logic        sts_cw_uncorr,
  output logic        sts_cw_late,
  output logic [1:0]  sts_decision_stale,
  output logic [1:0]  sts_decision_missing,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int DELAY_A = 185;
  localparam int DELAY_B = 208;

  localparam logic [6:0] FIRST_PARITY = 7'(PAYLOAD_CHARS);

  // dec_kind codes
  localparam logic [1:0] DEC_PAYLOAD  = 2'd0;
  localparam logic [1:0] DEC_PARITY   = 2'd1;
  localparam logic [1:0] DEC_CONTROL  = 2'd2;
  localparam logic [1:0] DEC_UNFRAMED = 2'd3;

  // transmit forms, as the line encoder takes them
  localparam logic [1:0] FORM_DATA    = 2'd0;
  localparam logic [1:0] FORM_CONTROL = 2'd1;
  localparam logic [1:0] FORM_RAW00   = 2'd2;
  localparam logic [1:0] FORM_RAW11   = 2'd3;

  // per-character flags carried beside the transmit encoder
  localparam int SIDE_WIDTH = 21;

  // Map a control code to its dec_data number (0 SR, 1 SSB, 2 GAP).
  function automatic logic [1:0] control_number(input logic [15:0] code);
    if (code == CODE_SR) begin
      return 2'd0;
    end
    if (code == CODE_SSB) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  function automatic logic [15:0] control_code(input logic [1:0] number);
    case (number)
      2'd0:    return CODE_SR;
      2'd1:    return CODE_SSB;
      default: return CODE_GAP;
    endcase
  endfunction

  // scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  logic [1:0]  rx_valid_q;
  logic [35:0] rx_data_q;

  // register the receive pins
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rx_valid_q <= 2'b00;
      rx_data_q  <= 36'h0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_data_q  <= rx_data;
    end
  end

  logic [1:0][1:0]  line_kind;
  logic [1:0][15:0] line_body;
  logic [1:0]       receive_advance;
  logic [1:0]       receive_load;
  logic [1:0][15:0] receive_keystream;

  // decode both characters
  for (genvar i = 0; i < 2; i++) begin : g_decode
    line_decoder u_line_decoder (
      .character (rx_data_q[18 * i +: 18]),
      .kind      (line_kind[i]),
      .body      (line_body[i])
    );

    assign receive_advance[i] = rx_valid_q[i] && line_kind[i] != KIND_CONTROL;
    assign receive_load[i]    = rx_valid_q[i] && line_kind[i] == KIND_CONTROL && line_body[i] == CODE_SR;
  end

  lfsr_scrambler u_descrambler (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .lane_index (cfg_lane_index),
    .advance    (receive_advance),
    .load       (receive_load),
    .keystream  (receive_keystream)
  );

  logic [1:0]       decode_valid;
  logic [1:0][1:0]  decode_kind;
  logic [1:0][15:0] decode_body;
  logic [1:0][15:0] decode_keystream;

  // register the decoded characters
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      decode_valid       <= 2'b00;
      decode_kind        <= '0;
      decode_body        <= '0;
      decode_keystream   <= '0;
      sts_code_violation <= 2'b00;
    end else begin
      decode_valid     <= rx_valid_q;
      decode_kind      <= line_kind;
      decode_body      <= line_body;
      decode_keystream <= receive_keystream;
      for (int i = 0; i < 2; i++) begin
        sts_code_violation[i] <= rx_valid_q[i] && line_kind[i][1];
      end
    end
  end

  slot_t       write_slot;
  logic [1:0]  syndrome_valid;
  logic [1:0]  syndrome_first;
  logic [1:0]  syndrome_last;
  logic [31:0] syndrome_data;
  logic [5:0]  syndrome_codeword;
  logic        syndrome_abort;
  logic        allocate;
  logic [2:0]  allocate_codeword;
  logic [2:0]  framing_codeword;

  lane_framer u_framer (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .in_valid          (decode_valid),
    .in_kind           (decode_kind),
    .in_body           (decode_body),
    .in_keystream      (decode_keystream),
    .slot              (write_slot),
    .syn_valid         (syndrome_valid),
    .syn_first         (syndrome_first),
    .syn_last          (syndrome_last),
    .syn_data          (syndrome_data),
    .syn_codeword      (syndrome_codeword),
    .syn_abort         (syndrome_abort),
    .allocate          (allocate),
    .allocate_codeword (allocate_codeword),
    .framing_error     (sts_framing_error),
    .framing_codeword  (framing_codeword)
  );

  logic         syndrome_done;
  logic [79:0]  syndrome;
  logic [2:0]   syndrome_done_codeword;

  rs_syndrome u_syndrome (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (syndrome_valid),
    .in_first   (syndrome_first),
    .in_last    (syndrome_last),
    .in_data    (syndrome_data),
    .in_cw_id   (syndrome_codeword),
    .in_abort   (syndrome_abort),
    .syn_valid  (syndrome_done),
    .syn        (syndrome),
    .syn_cw_id  (syndrome_done_codeword)
  );

  logic         kes_done;
  logic [47:0]  lambda;
  logic [39:0]  omega;
  logic [2:0]   lambda_degree;
  logic         degree_fail;
  logic [2:0]   kes_codeword;

  rs_kes u_kes (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .start         (syndrome_done),
    .syn           (syndrome),
    .start_cw_id   (syndrome_done_codeword),
    .done          (kes_done),
    .lambda        (lambda),
    .omega         (omega),
    .lambda_degree (lambda_degree),
    .degree_fail   (degree_fail),
    .done_cw_id    (kes_codeword)
  );

  logic         group_valid;
  logic [7:0]   group_base;
  logic [15:0]  group_error;
  logic [127:0] group_value;
  logic [2:0]   group_codeword;
  logic         verdict_valid;
  logic         verdict_uncorrectable;
  logic         verdict_corrected;
  logic [2:0]   verdict_codeword;

  rs_chien_forney u_chien_forney (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .start             (kes_done),
    .lambda            (lambda),
    .omega             (omega),
    .lambda_degree     (lambda_degree),
    .degree_fail       (degree_fail),
    .cw_id             (kes_codeword),
    .group_valid       (group_valid),
    .group_base        (group_base),
    .group_error       (group_error),
    .group_value       (group_value),
    .group_cw_id       (group_codeword),
    .verdict_valid     (verdict_valid),
    .verdict_uncorr    (verdict_uncorrectable),
    .verdict_corrected (verdict_corrected),
    .verdict_cw_id     (verdict_codeword)
  );

  logic                 late_mark;
  logic [2:0]           late_codeword;
  logic [7:0]           entry_present;
  logic [7:0]           entry_uncorrectable;
  logic [7:0]           entry_corrected;
  logic [7:0]           entry_framing;
  logic [7:0]           entry_late;
  logic [7:0][4:0][7:0] error_position;
  logic [7:0][4:0][7:0] error_value;

  error_table u_error_table (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .scan_en               (scan_en),
    .allocate              (allocate),
    .allocate_codeword     (allocate_codeword),
    .framing_error         (sts_framing_error),
    .framing_codeword      (framing_codeword),
    .group_valid           (group_valid),
    .group_base            (group_base),
    .group_error           (group_error),
    .group_value           (group_value),
    .group_codeword        (group_codeword),
    .verdict_valid         (verdict_valid),
    .verdict_uncorrectable (verdict_uncorrectable),
    .verdict_corrected     (verdict_corrected),
    .verdict_codeword      (verdict_codeword),
    .late_mark             (late_mark),
    .late_codeword         (late_codeword),
    .present               (entry_present),
    .uncorrectable         (entry_uncorrectable),
    .corrected             (entry_corrected),
    .framing               (entry_framing),
    .late                  (entry_late),
    .error_position        (error_position),
    .error_value           (error_value)
  );

  slot_t read_slot_a;
  slot_t read_slot_b;

  lane_buffer #(
    .DELAY_A (DELAY_A),
    .DELAY_B (DELAY_B)
  ) u_buffer (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .write_slot  (write_slot),
    .read_slot_a (read_slot_a),
    .read_slot_b (read_slot_b)
  );

  logic [1:0][15:0] correction_a;
  slot_t            slot_a;

  lane_corrector u_corrector_a (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .in_framed      (read_slot_a.framed),
    .in_codeword    (read_slot_a.codeword),
    .in_position    (read_slot_a.position),
    .error_position (error_position),
    .error_value    (error_value),
    .correction     (correction_a)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_a <= '0;
    end else begin
      slot_a <= read_slot_a;
    end
  end

  logic [1:0]       late_now_a;
  logic [1:0]       late_a;
  logic [1:0]       correct_a;
  logic [1:0]       bad_a;
  logic [1:0][3:0]  tag_a;
  logic [1:0][1:0]  kind_a;
  logic [1:0][15:0] data_a;

  // A codeword is late when its verdict is missing as its first character
  // passes here. The second character of the cycle sees that mark before
  // the table holds it.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [2:0] entry;
      entry         = slot_a.codeword[i];
      late_now_a[i] = slot_a.framed[i] && slot_a.position[i] == 7'd0 && !entry_present[entry] && !entry_framing[entry];
    end

    late_a[0] = late_now_a[0] || entry_late[slot_a.codeword[0]];
    late_a[1] = late_now_a[1] || entry_late[slot_a.codeword[1]] || (late_now_a[0] && slot_a.codeword[1] == slot_a.codeword[0]);
  end

  // correct and classify each character for the top
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [2:0] entry;
      entry        = slot_a.codeword[i];
      correct_a[i] = slot_a.framed[i] && entry_present[entry] && !entry_uncorrectable[entry] && !entry_framing[entry] && !late_a[i];
      bad_a[i]     = slot_a.framed[i] && (entry_uncorrectable[entry] || entry_framing[entry] || late_a[i]);
    end

    tag_a[0] = slot_a.tag;
    tag_a[1] = slot_a.tag + ((slot_a.valid[0] && slot_a.kind[0] != KIND_CONTROL) ? 4'd1 : 4'd0);

    for (int i = 0; i < 2; i++) begin
      kind_a[i] = DEC_PAYLOAD;
      data_a[i] = 16'h0000;
      if (slot_a.valid[i] && slot_a.kind[i] == KIND_CONTROL) begin
        kind_a[i] = DEC_CONTROL;
        data_a[i] = {14'd0, control_number(slot_a.value[i])};
      end else if (slot_a.valid[i] && slot_a.framed[i]) begin
        kind_a[i] = (slot_a.position[i] < FIRST_PARITY) ? DEC_PAYLOAD : DEC_PARITY;
        data_a[i] = correct_a[i] ? (slot_a.value[i] ^ correction_a[i]) : slot_a.value[i];
      end else if (slot_a.valid[i]) begin
        kind_a[i] = DEC_UNFRAMED;
        data_a[i] = slot_a.value[i];
      end
    end
  end

  assign late_mark     = |late_now_a;
  assign late_codeword = late_now_a[1] ? slot_a.codeword[1] : slot_a.codeword[0];

  // register the dec_ pins
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dec_valid   <= 2'b00;
      dec_kind    <= 4'h0;
      dec_data    <= 32'h0;
      dec_tag     <= 8'h00;
      dec_bad     <= 2'b00;
      sts_cw_late <= 1'b0;
    end else begin
      dec_valid   <= slot_a.valid;
      sts_cw_late <= late_mark;
      for (int i = 0; i < 2; i++) begin
        dec_kind[2 * i +: 2]  <= kind_a[i];
        dec_data[16 * i +: 16] <= data_a[i];
        dec_tag[4 * i +: 4]   <= (slot_a.valid[i] && slot_a.kind[i] != KIND_CONTROL) ? tag_a[i] : 4'd0;
        dec_bad[i]            <= slot_a.valid[i] && bad_a[i];
      end
    end
  end

  logic [1:0][2:0]  lookup_codeword_b;
  logic [1:0][15:0] correction_b;

  // the queue takes the tags of read B a cycle ahead, from the read slot
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t            slot_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // Look up both characters in one codeword, the one of the second when it
  // is framed. Only a parity character of the codeword before can then get
  // a wrong correction, and its parity is made afresh or sent as received.
  always_comb begin
    lookup_codeword_b[0] = read_slot_b.framed[1] ? read_slot_b.codeword[1] : read_slot_b.codeword[0];
    lookup_codeword_b[1] = lookup_codeword_b[0];
  end

  lane_corrector #(
    .ONE_CODEWORD (1'b1)
  ) u_corrector_b (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .in_framed      (read_slot_b.framed),
    .in_codeword    (lookup_codeword_b),
    .in_position    (read_slot_b.position),
    .error_position (error_position),
    .error_value    (error_value),
    .correction     (correction_b)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_b <= '0;
    end else begin
      slot_b <= read_slot_b;
    end
  end

  logic [1:0]       apply_data;
  logic [1:0]       apply_spliceable;
  logic [1:0][15:0] apply_value;
  logic [1:0]       apply_first;
  logic [1:0]       apply_parity;
  logic [1:0]       apply_regenerate;
  logic [1:0][1:0]  apply_form;
  logic [1:0]       apply_scramble;
  logic [1:0]       apply_load;
  logic [1:0][1:0]  apply_control;
  logic [1:0]       apply_counted;
  logic [1:0]       apply_correctable;

  // apply the verdict
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [2:0] entry;
      entry                = slot_b.codeword[i];
      apply_data[i]        = slot_b.valid[i] && slot_b.kind[i] != KIND_CONTROL;
      apply_first[i]       = slot_b.valid[i] && slot_b.framed[i] && slot_b.position[i] == 7'd0;
      apply_counted[i]     = apply_first[i] && entry_present[entry] && !entry_framing[entry] && !entry_late[entry];
      apply_correctable[i] = slot_b.valid[i] && slot_b.framed[i] && entry_present[entry] && !entry_uncorrectable[entry]
                             && !entry_framing[entry] && !entry_late[entry];
      apply_spliceable[i]  = apply_correctable[i] && slot_b.position[i] < FIRST_PARITY;
      apply_value[i]       = apply_correctable[i] ? (slot_b.value[i] ^ correction_b[i]) : slot_b.value[i];
      apply_parity[i]      = slot_b.framed[i] && slot_b.position[i] >= FIRST_PARITY;
      apply_regenerate[i]  = apply_correctable[i] && slot_b.position[i] >= FIRST_PARITY;
      apply_scramble[i]    = slot_b.framed[i];
      apply_load[i]        = slot_b.valid[i] && slot_b.kind[i] == KIND_CONTROL && slot_b.value[i] == CODE_SR;
      apply_control[i]     = control_number(slot_b.value[i]);

      // a violation leaves as received unless its codeword is corrected
      if (slot_b.kind[i] == KIND_CONTROL) begin
        apply_form[i] = FORM_CONTROL;
      end else if (slot_b.kind[i] == KIND_DATA || apply_correctable[i]) begin
        apply_form[i] = FORM_DATA;
      end else if (slot_b.kind[i] == KIND_VIOLATE00) begin
        apply_form[i] = FORM_RAW00;
      end else begin
        apply_form[i] = FORM_RAW11;
      end
    end
  end

  // count each codeword once, as its first character passes
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sts_cw_corrected <= 1'b0;
      sts_cw_uncorr    <= 1'b0;
    end else begin
      sts_cw_corrected <= (apply_counted[0] && entry_corrected[slot_b.codeword[0]] && !entry_uncorrectable[slot_b.codeword[0]])
                       || (apply_counted[1] && entry_corrected[slot_b.codeword[1]] && !entry_uncorrectable[slot_b.codeword[1]]);
      sts_cw_uncorr    <= (apply_counted[0] && entry_uncorrectable[slot_b.codeword[0]])
                       || (apply_counted[1] && entry_uncorrectable[slot_b.codeword[1]]);
    end
  end

  logic [1:0]       decision_valid;
  logic [1:0][3:0]  decision_tag;
  logic [1:0][1:0]  decision_mask;
  logic [1:0][15:0] decision_data;

  // take decisions from the spl_ pins
  always_comb begin
    decision_valid = spl_valid;
    for (int i = 0; i < 2; i++) begin
      decision_tag[i]  = spl_tag[4 * i +: 4];
      decision_mask[i] = spl_mask[2 * i +: 2];
      decision_data[i] = spl_data[16 * i +: 16];
    end
  end

  logic [1:0]       next_data_b;
  logic [1:0][3:0]  next_tag_b;
  logic [1:0]       use_decision;
  logic [1:0][1:0]  use_place;
  logic [1:0]       dropped;
  logic [1:0]       missing;
  logic [3:0][1:0]  window_mask;
  logic [3:0][15:0] window_data;

  // give the queue the characters of the next cycle, to compare ahead
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_data_b[i] = read_slot_b.valid[i] && read_slot_b.kind[i] != KIND_CONTROL;
    end
    next_tag_b[0] = read_slot_b.tag;
    next_tag_b[1] = read_slot_b.tag + (next_data_b[0] ? 4'd1 : 4'd0);
  end

  splice_queue u_splice_queue (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .push_valid          (decision_valid),
    .push_tag            (decision_tag),
    .push_mask           (decision_mask),
    .push_data           (decision_data),
    .next_data_character (next_data_b),
    .next_tag            (next_tag_b),
    .use_decision        (use_decision),
    .use_place           (use_place),
    .dropped             (dropped),
    .missing             (missing),
    .window_mask         (window_mask),
    .window_data         (window_data)
  );

  logic [1:0][15:0] spliced_value;

  lane_splicer u_splicer (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .in_spliceable    (apply_spliceable),
    .in_value         (apply_value),
    .use_decision     (use_decision),
    .use_place        (use_place),
    .dropped          (dropped),
    .missing          (missing),
    .window_mask      (window_mask),
    .window_data      (window_data),
    .out_value        (spliced_value),
    .decision_stale   (sts_decision_stale),
    .decision_missing (sts_decision_missing)
  );

  logic [1:0]      spliced_data;
  logic [1:0]      spliced_first;
  logic [1:0]      spliced_parity;
  logic [1:0]      spliced_regenerate;
  logic [1:0][1:0] spliced_form;
  logic [1:0]      spliced_scramble;
  logic [1:0]      spliced_load;
  logic [1:0][1:0] spliced_control;

  // carry the flags beside the splice
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      spliced_data       <= 2'b00;
      spliced_first      <= 2'b00;
      spliced_parity     <= 2'b00;
      spliced_regenerate <= 2'b00;
      spliced_form       <= '0;
      spliced_scramble   <= 2'b00;
      spliced_load       <= 2'b00;
      spliced_control    <= '0;
    end else begin
      spliced_data       <= apply_data;
      spliced_first      <= apply_first;
      spliced_parity     <= apply_parity;
      spliced_regenerate <= apply_regenerate;
      spliced_form       <= apply_form;
      spliced_scramble   <= apply_scramble;
      spliced_load       <= apply_load;
      spliced_control    <= apply_control;
    end
  end

  logic [1:0][15:0] transmit_keystream;

  // The transmit keystream follows the receive one character for character,
  // so an unchanged payload leaves with its received body.
  lfsr_scrambler u_scrambler (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .lane_index (cfg_lane_index),
    .advance    (spliced_data),
    .load       (spliced_load),
    .keystream  (transmit_keystream)
  );

  logic [2*SIDE_WIDTH-1:0] side_in;
  logic [2*SIDE_WIDTH-1:0] side_out;
  logic [1:0]              encoded_valid;
  logic [31:0]             encoded_data;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      side_in[SIDE_WIDTH * i +: SIDE_WIDTH] = {spliced_control[i], spliced_form[i], spliced_scramble[i], transmit_keystream[i]};
    end
  end

  rs_encoder #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_encoder (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (spliced_data),
    .in_first   (spliced_first),
    .in_parity  (spliced_parity),
    .in_regen   (spliced_regenerate),
    .in_data    ({spliced_value[1], spliced_value[0]}),
    .in_side    (side_in),
    .out_valid  (encoded_valid),
    .out_data   (encoded_data),
    .out_side   (side_out)
  );

  logic [1:0]       line_valid;
  logic [1:0][1:0]  line_form;
  logic [1:0][15:0] line_value;
  logic [1:0][15:0] line_keystream;
  logic [1:0]       line_scramble;

  // Rebuild each character from the encoder and its side flags. The
  // encoder marks data characters only, so control characters come back
  // from their side number.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [SIDE_WIDTH-1:0] side;
      side              = side_out[SIDE_WIDTH * i +: SIDE_WIDTH];
      line_valid[i]     = encoded_valid[i] || side[18:17] == FORM_CONTROL;
      line_form[i]      = side[18:17];
      line_scramble[i]  = side[16];
      line_keystream[i] = side[15:0];
      line_value[i]     = (side[18:17] == FORM_CONTROL) ? control_code(side[20:19]) : encoded_data[16 * i +: 16];
    end
  end

  line_encoder u_line_encoder (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .in_valid     (line_valid),
    .in_form      (line_form),
    .in_value     (line_value),
    .in_keystream (line_keystream),
    .in_scramble  (line_scramble),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data)
  );

endmodule
