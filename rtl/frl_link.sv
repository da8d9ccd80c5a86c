// FRL link

module frl_link #(
  parameter logic LINK = 1'b0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic [7:0]   lane_dec_valid,
  input  logic [15:0]  lane_dec_kind,
  input  logic [127:0] lane_dec_data,
  input  logic [31:0]  lane_dec_tag,
  input  logic [7:0]   lane_dec_bad,
  output logic [7:0]   lane_spl_valid,
  output logic [31:0]  lane_spl_tag,
  output logic [15:0]  lane_spl_mask,
  output logic [127:0] lane_spl_data,

  input  logic [2:0]   cfg_link_ctrl,
  input  logic [13:0]  cfg_win_x0,
  input  logic [13:0]  cfg_win_x1,
  input  logic [11:0]  cfg_win_y0,
  input  logic [11:0]  cfg_win_y1,
  input  logic [3:0]   cfg_key,
  input  logic [575:0] cfg_palette,

  input  logic [64:0]  repl_word0,
  input  logic [64:0]  repl_word1,
  input  logic [4:0]   repl_count,
  output logic [1:0]   repl_pop,

  input  logic [64:0]  osd_word0,
  input  logic [64:0]  osd_word1,
  input  logic [3:0]   osd_count,
  output logic [1:0]   osd_pop,

  output logic         copy_valid,
  output logic         copy_first,
  output logic [63:0]  copy_data,
  input  logic         copy_ready,

  output logic         frame_valid,
  output logic [3:0]   frame_number,

  output logic         ev_unlock,
  output logic         ev_osd_late,
  output logic         ev_repl_dropped,
  output logic         ev_repl_used,
  output logic         ev_copy_lost
);

  // Deskew (stage 1)
  logic [1:0]   column_valid;
  logic         column_lock;
  logic [15:0]  column_kind;
  logic [127:0] column_data;
  logic [1:0]   column_bad;
  logic         pop_columns;
  logic [7:0]   slot_valid;
  logic [31:0]  slot_tag;
  logic [3:0]   slot_skip;
  logic         drop_lock;

  link_deskew u_deskew (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .dec_valid    (lane_dec_valid),
    .dec_kind     (lane_dec_kind),
    .dec_data     (lane_dec_data),
    .dec_tag      (lane_dec_tag),
    .dec_bad      (lane_dec_bad),
    .drop_lock    (drop_lock),
    .column_valid (column_valid),
    .column_lock  (column_lock),
    .column_kind  (column_kind),
    .column_data  (column_data),
    .column_bad   (column_bad),
    .pop_columns  (pop_columns),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .slot_skip    (slot_skip),
    .lock_lost    (ev_unlock)
  );

  // Parser (stage 2)
  logic         frame_start_first;
  logic [1:0]   s3_valid;
  logic [1:0]   s3_header;
  logic [1:0]   s3_last;
  logic [127:0] s3_data;
  logic [1:0]   s3_frame_start;
  logic         s3_cut;
  logic [7:0]   s3_enable;
  logic         s3_select;

  link_parser u_parser (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .column_valid       (column_valid),
    .column_lock        (column_lock),
    .column_kind        (column_kind),
    .column_data        (column_data),
    .column_bad         (column_bad),
    .pop_columns        (pop_columns),
    .slot_valid         (slot_valid),
    .slot_skip          (slot_skip),
    .drop_lock          (drop_lock),
    .frame_start_first  (frame_start_first),
    .stream_valid       (s3_valid),
    .stream_header      (s3_header),
    .stream_last        (s3_last),
    .stream_data        (s3_data),
    .stream_frame_start (s3_frame_start),
    .stream_cut         (s3_cut),
    .lane_enable        (s3_enable),
    .lane_select        (s3_select)
  );

  // Carry lane slots, tags and the stream down the pipeline
  logic [7:0]   lane_valid [3:6];
  logic [31:0]  lane_tag [3:6];
  logic [7:0]   lane_enable [4:6];
  logic         lane_select [4:6];
  logic [1:0]   stream_valid [4:6];
  logic [1:0]   stream_header [4:6];
  logic [127:0] stream_data [4:6];
  logic [1:0]   stream_frame_start [4:6];
  logic         stream_cut [4:6];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int s = 3; s <= 6; s++) begin
        lane_valid[s] <= '0;
        lane_tag[s] <= '0;
      end
      for (int s = 4; s <= 6; s++) begin
        lane_enable[s] <= '0;
        lane_select[s] <= 1'b0;
        stream_valid[s] <= '0;
        stream_header[s] <= '0;
        stream_data[s] <= '0;
        stream_frame_start[s] <= '0;
        stream_cut[s] <= 1'b0;
      end
    end else begin
      lane_valid[3] <= slot_valid;
      lane_tag[3] <= slot_tag;
      lane_enable[4] <= s3_enable;
      lane_select[4] <= s3_select;
      stream_valid[4] <= s3_valid;
      stream_header[4] <= s3_header;
      stream_data[4] <= s3_data;
      stream_frame_start[4] <= s3_frame_start;
      stream_cut[4] <= s3_cut;
      for (int s = 4; s <= 6; s++) begin
        lane_valid[s] <= lane_valid[s-1];
        lane_tag[s] <= lane_tag[s-1];
      end
      for (int s = 5; s <= 6; s++) begin
        lane_enable[s] <= lane_enable[s-1];
        lane_select[s] <= lane_select[s-1];
        stream_valid[s] <= stream_valid[s-1];
        stream_header[s] <= stream_header[s-1];
        stream_data[s] <= stream_data[s-1];
        stream_frame_start[s] <= stream_frame_start[s-1];
        stream_cut[s] <= stream_cut[s-1];
      end
    end
  end

  // Load the active settings as the frame start header reaches each user.
  // A header in slot 0 loads one stage early so that slot 1 of the same
  // cycle, the new frame's first payload column, already sees the new values.
  logic         load_window;
  logic         load_key;
  logic         load_palette;
  logic         load_copy;

  assign load_window = frame_start_first || s3_frame_start[1];
  assign load_key = s3_frame_start[0] || stream_frame_start[4][1];
  assign load_palette = stream_frame_start[4][0] || stream_frame_start[5][1];
  assign load_copy = stream_frame_start[5][0] || stream_frame_start[6][1];

  logic         overlay_enable;
  logic [13:0]  window_x0;
  logic [13:0]  window_x1;
  logic [11:0]  window_y0;
  logic [11:0]  window_y1;
  logic [3:0]   key;
  logic         replace_enable;
  logic         copy_enable;
  logic [575:0] palette;
  logic         window_clock;
  logic         palette_clock;

  clock_gate u_window_gate (
    .clk         (clk_core),
    .enable      (load_window || !rst_core_n),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  clock_gate u_palette_gate (
    .clk         (clk_core),
    .enable      (load_palette || !rst_core_n),
    .test_enable (scan_en),
    .gated_clock (palette_clock)
  );

  always_ff @(posedge window_clock) begin
    if (!rst_core_n) begin
      overlay_enable <= 1'b0;
      window_x0 <= 14'd0;
      window_x1 <= 14'd0;
      window_y0 <= 12'd0;
      window_y1 <= 12'd0;
    end else if (load_window) begin
      overlay_enable <= cfg_link_ctrl[0];
      window_x0 <= cfg_win_x0;
      window_x1 <= cfg_win_x1;
      window_y0 <= cfg_win_y0;
      window_y1 <= cfg_win_y1;
    end
  end

  always_ff @(posedge palette_clock) begin
    if (!rst_core_n) begin
      palette <= '0;
    end else if (load_palette) begin
      palette <= cfg_palette;
    end
  end

  // Copy the right edge and enable for the OSD match, which sees them a
  // stage after the window check
  logic         osd_enable;
  logic [13:0]  osd_x1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      key <= 4'd0;
      osd_enable <= 1'b0;
      osd_x1 <= 14'd0;
      replace_enable <= 1'b0;
      copy_enable <= 1'b0;
    end else begin
      if (load_key) begin
        key <= cfg_key;
        osd_enable <= overlay_enable;
        osd_x1 <= window_x1;
      end
      if (load_palette) begin
        replace_enable <= cfg_link_ctrl[1];
      end
      if (load_copy) begin
        copy_enable <= cfg_link_ctrl[2];
      end
    end
  end

  // Unit positions (stage 3)
  logic         s3_pairs;
  logic         s4_units_on;
  logic [5:0]   s4_eligible;
  logic [89:0]  s4_pixel;
  logic [11:0]  s4_line;
  logic [3:0]   s4_frame;
  logic [1:0]   s4_sampling;
  logic [1:0]   s4_depth;
  logic [6:0]   s4_unit_shift;
  logic         s4_carry_on;
  logic         s4_tail_valid;
  logic [2:0]   s4_tail_index;
  logic         s4_packet_valid;
  logic [11:0]  s4_packet_line;
  logic [14:0]  s4_packet_pixel;

  pixel_units u_units (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .stream_valid   (s3_valid),
    .stream_header  (s3_header),
    .stream_last    (s3_last),
    .stream_data    (s3_data),
    .stream_cut     (s3_cut),
    .overlay_enable (overlay_enable),
    .window_x0      (window_x0),
    .window_x1      (window_x1),
    .window_y0      (window_y0),
    .window_y1      (window_y1),
    .units_on       (s4_units_on),
    .unit_eligible  (s4_eligible),
    .unit_pixel     (s4_pixel),
    .unit_line      (s4_line),
    .unit_frame     (s4_frame),
    .unit_sampling  (s4_sampling),
    .upcoming_pairs (s3_pairs),
    .unit_depth     (s4_depth),
    .unit_shift     (s4_unit_shift),
    .carry_on       (s4_carry_on),
    .tail_valid     (s4_tail_valid),
    .tail_index     (s4_tail_index),
    .packet_valid   (s4_packet_valid),
    .packet_line    (s4_packet_line),
    .packet_pixel   (s4_packet_pixel),
    .frame_valid    (frame_valid),
    .frame_number   (frame_number)
  );

  // OSD indices (stage 4)
  logic [5:0]   s5_indexed;
  logic [23:0]  s5_index;

  osd_match u_osd (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .unit_eligible  (s4_eligible),
    .unit_pixel     (s4_pixel),
    .unit_line      (s4_line),
    .unit_frame     (s4_frame),
    .upcoming_pairs (s3_pairs),
    .packet_valid   (s4_packet_valid),
    .packet_line    (s4_packet_line),
    .packet_pixel   (s4_packet_pixel),
    .frame_number   (frame_number),
    .overlay_enable (osd_enable),
    .window_x1      (osd_x1),
    .osd_word0      (osd_word0),
    .osd_word1      (osd_word1),
    .osd_count      (osd_count),
    .osd_pop        (osd_pop),
    .unit_indexed   (s5_indexed),
    .unit_index     (s5_index),
    .osd_late       (ev_osd_late)
  );

  // Decode the pixel format a stage early, because its select fans out
  // over the whole placement in stage 5
  logic [8:0]   s4_format;

  always_comb begin
    int class_index;
    class_index = (s4_sampling == 2'd2) ? 1 : (s4_sampling == 2'd3 ? 2 : 0);
    for (int f = 0; f < 9; f++) begin
      s4_format[f] = f / 3 == class_index && f % 3 == int'(s4_depth);
    end
  end

  logic         s5_units_on;
  logic [1:0]   s5_sampling;
  logic [8:0]   s5_format;
  logic         s5_line_odd;
  logic [6:0]   s5_unit_shift;
  logic [3:0]   s5_key;
  logic         s5_carry_on;
  logic         s5_tail_valid;
  logic [2:0]   s5_tail_index;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s5_units_on <= 1'b0;
      s5_sampling <= 2'd0;
      s5_format <= 9'd0;
      s5_line_odd <= 1'b0;
      s5_unit_shift <= 7'd0;
      s5_key <= 4'd0;
      s5_carry_on <= 1'b0;
      s5_tail_valid <= 1'b0;
      s5_tail_index <= 3'd0;
    end else begin
      s5_units_on <= s4_units_on;
      s5_sampling <= s4_sampling;
      s5_format <= s4_format;
      s5_line_odd <= s4_line[0];
      s5_unit_shift <= s4_unit_shift;
      s5_key <= key;
      s5_carry_on <= s4_carry_on;
      s5_tail_valid <= s4_tail_valid;
      s5_tail_index <= s4_tail_index;
    end
  end

  // Audio replacement and overlay bits (stage 5)
  logic [1:0]   audio_valid;
  logic [127:0] audio_data;
  logic [142:0] s6_bits;
  logic [142:0] s6_mask;
  logic [1:0]   s6_audio_mask;
  logic [3:0]   s6_fine_shift;

  link_replace u_replace (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .stream_valid   (stream_valid[5]),
    .stream_header  (stream_header[5]),
    .stream_data    (stream_data[5]),
    .stream_cut     (stream_cut[5]),
    .replace_enable (replace_enable),
    .repl_word0     (repl_word0),
    .repl_word1     (repl_word1),
    .repl_count     (repl_count),
    .repl_pop       (repl_pop),
    .audio_valid    (audio_valid),
    .audio_data     (audio_data),
    .repl_used      (ev_repl_used),
    .repl_dropped   (ev_repl_dropped)
  );

  pixel_overlay u_overlay (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .units_on      (s5_units_on),
    .unit_sampling (s5_sampling),
    .unit_format   (s5_format),
    .line_odd      (s5_line_odd),
    .unit_shift    (s5_unit_shift),
    .carry_on      (s5_carry_on),
    .tail_valid    (s5_tail_valid),
    .tail_index    (s5_tail_index),
    .unit_indexed  (s5_indexed),
    .unit_index    (s5_index),
    .key           (s5_key),
    .palette       (palette),
    .audio_valid   (audio_valid),
    .audio_data    (audio_data),
    .replace_bits  (s6_bits),
    .replace_mask  (s6_mask),
    .audio_mask    (s6_audio_mask),
    .fine_shift    (s6_fine_shift)
  );

  // Merge with the corrected bits (stage 6)
  logic [127:0] merge_bits;
  logic [127:0] merge_mask;
  logic [127:0] merged;

  always_comb begin
    merge_bits = 128'(s6_bits >> (4'd15 - s6_fine_shift));
    merge_mask = 128'(s6_mask >> (4'd15 - s6_fine_shift)) | {{64{s6_audio_mask[0]}}, {64{s6_audio_mask[1]}}};
    merged = (merge_bits & merge_mask) | (stream_data[6] & ~merge_mask);
  end

  link_copy_buffer #(
    .LINK (LINK)
  ) u_copy (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .stream_valid  (stream_valid[6]),
    .stream_header (stream_header[6]),
    .stream_data   (stream_data[6]),
    .stream_cut    (stream_cut[6]),
    .payload_data  (merged),
    .copy_enable   (copy_enable),
    .copy_valid    (copy_valid),
    .copy_first    (copy_first),
    .copy_data     (copy_data),
    .copy_ready    (copy_ready),
    .copy_lost     (ev_copy_lost)
  );

  // Return the decisions in lane slots
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lane_spl_valid <= '0;
      lane_spl_tag <= '0;
      lane_spl_mask <= '0;
      lane_spl_data <= '0;
    end else begin
      lane_spl_valid <= lane_valid[6];
      lane_spl_tag <= lane_tag[6];
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 2; i++) begin
          int base;
          base = (i == 1 && lane_select[6]) ? 63 - 16*k : 127 - 16*k;
          lane_spl_data[32*k + 16*i +: 16] <= merged[base -: 16];
          lane_spl_mask[4*k + 2*i + 1] <= lane_enable[6][2*k + i] && |merge_mask[base -: 8];
          lane_spl_mask[4*k + 2*i] <= lane_enable[6][2*k + i] && |merge_mask[base - 8 -: 8];
        end
      end
    end
  end

endmodule
