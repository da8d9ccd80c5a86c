// Pixel unit positions

module pixel_units (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [1:0]   stream_valid,
  input  logic [1:0]   stream_header,
  input  logic [1:0]   stream_last,
  input  logic [127:0] stream_data,
  input  logic         stream_cut,

  input  logic         overlay_enable,
  input  logic [13:0]  window_x0,
  input  logic [13:0]  window_x1,
  input  logic [11:0]  window_y0,
  input  logic [11:0]  window_y1,

  output logic         units_on,
  output logic [5:0]   unit_eligible,
  output logic [89:0]  unit_pixel,
  output logic [11:0]  unit_line,
  output logic [3:0]   unit_frame,
  output logic [1:0]   unit_sampling,
  output logic         upcoming_pairs,
  output logic [1:0]   unit_depth,
  output logic [6:0]   unit_shift,
  output logic         carry_on,
  output logic         tail_valid,
  output logic [2:0]   tail_index,

  output logic         packet_valid,
  output logic [11:0]  packet_line,
  output logic [14:0]  packet_pixel,

  output logic         frame_valid,
  output logic [3:0]   frame_number
);

  localparam logic [3:0] TYPE_VIDEO = 4'd1;
  localparam logic [3:0] TYPE_DSC   = 4'd2;

  logic        active;
  logic [11:0] line;
  logic [1:0]  sampling;
  logic [1:0]  depth;
  logic [14:0] next_pixel;
  logic [5:0]  phase;
  logic [3:0]  frame;

  function automatic logic [5:0] unit_bits(input logic [1:0] sampling_code, input logic [1:0] depth_code);
    logic [5:0] component;
    case (depth_code)
      2'd0:    component = 6'd8;
      2'd1:    component = 6'd10;
      default: component = 6'd12;
    endcase
    if (sampling_code == 2'd2) begin
      unit_bits = component << 2;
    end else begin
      unit_bits = 6'(component * 3);
    end
  endfunction

  function automatic logic video_header(input logic [3:0] kind, input logic [1:0] depth_code);
    video_header = kind == TYPE_VIDEO && depth_code != 2'd3;
  endfunction

  // Choose this cycle's video span
  logic        span_on;
  logic [7:0]  span_start;
  logic [7:0]  span_end;
  logic        span_ends;
  logic [14:0] span_pixel;
  logic [11:0] span_line;
  logic [1:0]  span_sampling;
  logic [1:0]  span_depth;
  logic [5:0]  span_unit;
  logic        span_carry;
  logic        span_header;

  always_comb begin
    span_on = 1'b0;
    span_start = {2'd0, phase};
    span_end = 8'd64;
    span_ends = stream_last[0];
    span_pixel = next_pixel;
    span_line = line;
    span_sampling = sampling;
    span_depth = depth;
    span_carry = 1'b0;
    span_header = 1'b0;
    if (active && stream_valid[0] && !stream_header[0]) begin
      span_on = 1'b1;
      span_carry = phase != 6'd0;
      if (stream_valid[1] && !stream_header[1]) begin
        span_end = 8'd128;
        span_ends = stream_last[1];
      end
    end else if (stream_valid[0] && stream_header[0] && video_header(stream_data[127:124], stream_data[83:82])
                 && stream_valid[1] && !stream_header[1]) begin
      span_on = 1'b1;
      span_header = 1'b1;
      span_start = 8'd64;
      span_end = 8'd128;
      span_ends = stream_last[1];
      span_pixel = {1'b0, stream_data[99:86]};
      span_line = stream_data[111:100];
      span_sampling = stream_data[85:84];
      span_depth = stream_data[83:82];
    end
    span_unit = unit_bits(span_sampling, span_depth);
  end

  // Tell the OSD match the step of the units registered below
  assign upcoming_pairs = span_sampling[1];

  // Count unit pixels from the kept position and from a header alike, and
  // let the span only select, because the header test comes late
  logic [14:0] kept_pixel [6];
  logic [14:0] header_pixel [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      kept_pixel[j] = next_pixel + 15'(sampling[1] ? 2 * j : j);
      header_pixel[j] = {1'b0, stream_data[99:86]} + 15'(stream_data[85] ? 2 * j : j);
    end
  end

  // Place the units that start in the span
  logic [8:0]  start [7];
  logic [5:0]  started;
  logic [5:0]  whole;
  logic [2:0]  started_count;
  logic [14:0] pixel [6];
  logic [1:0]  step;

  always_comb begin
    step = (span_sampling == 2'd2 || span_sampling == 2'd3) ? 2'd2 : 2'd1;
    started_count = 3'd0;
    for (int j = 0; j < 7; j++) begin
      start[j] = {1'b0, span_start} + 9'(span_unit * j);
    end
    for (int j = 0; j < 6; j++) begin
      started[j] = span_on && start[j] < {1'b0, span_end};
      whole[j] = start[j] + {3'd0, span_unit} <= {1'b0, span_end};
      pixel[j] = span_header ? header_pixel[j] : kept_pixel[j];
      if (started[j]) begin
        started_count = 3'(j + 1);
      end
    end
  end

  // Test the window from the kept position and from a header alike
  logic [5:0]  kept_inside;
  logic [5:0]  header_inside;
  logic [5:0]  eligible;

  always_comb begin
    logic        kept_line_inside;
    logic        header_line_inside;
    logic [15:0] kept_past_x0;
    logic [15:0] kept_before_x1;
    logic [15:0] header_past_x0;
    logic [15:0] header_before_x1;
    kept_line_inside = line >= window_y0 && line <= window_y1;
    header_line_inside = stream_data[111:100] >= window_y0 && stream_data[111:100] <= window_y1;
    kept_past_x0 = {1'b0, next_pixel} - {2'd0, window_x0};
    kept_before_x1 = {2'd0, window_x1} - {1'b0, next_pixel};
    header_past_x0 = {2'd0, stream_data[99:86]} - {2'd0, window_x0};
    header_before_x1 = {2'd0, window_x1} - {2'd0, stream_data[99:86]};
    for (int j = 0; j < 6; j++) begin
      logic [15:0] kept_offset;
      logic [15:0] header_offset;
      kept_offset = 16'(sampling[1] ? 2 * j : j);
      header_offset = 16'(stream_data[85] ? 2 * j : j);
      kept_inside[j] = kept_line_inside && $signed(kept_past_x0) >= -$signed(kept_offset)
                       && $signed(kept_before_x1) >= $signed(kept_offset);
      header_inside[j] = header_line_inside && $signed(header_past_x0) >= -$signed(header_offset)
                         && $signed(header_before_x1) >= $signed(header_offset);
      eligible[j] = started[j] && (whole[j] || !span_ends) && overlay_enable
                    && (span_header ? header_inside[j] : kept_inside[j]);
    end
  end

  // Advance the packet context
  logic        active_next;
  logic [11:0] line_next;
  logic [1:0]  sampling_next;
  logic [1:0]  depth_next;
  logic [14:0] next_pixel_next;
  logic [5:0]  phase_next;
  logic [3:0]  frame_next;
  logic [3:0]  unit_frame_next;
  logic        tail_next;
  logic        packet_next;
  logic [11:0] packet_line_next;
  logic [14:0] packet_pixel_next;

  always_comb begin
    logic [8:0] beyond;
    active_next = active;
    line_next = line;
    sampling_next = sampling;
    depth_next = depth;
    next_pixel_next = next_pixel;
    phase_next = phase;
    frame_next = frame;
    unit_frame_next = frame;
    tail_next = 1'b0;
    packet_next = 1'b0;
    packet_line_next = line;
    packet_pixel_next = next_pixel;
    beyond = start[started_count] - {1'b0, span_end};

    for (int s = 0; s < 2; s++) begin
      logic [63:18] header;
      logic         starts_frame;
      header = stream_data[82 - 64*s +: 46];
      starts_frame = stream_data[80 - 64*s];

      // Move past the units of the span
      if (s == 1 && span_on) begin
        active_next = !span_ends;
        next_pixel_next = span_pixel + 15'(step * started_count);
        phase_next = beyond[5:0];
        tail_next = !span_ends && beyond != 9'd0;
      end

      // Open a packet at its header
      if (stream_valid[s] && stream_header[s]) begin
        active_next = video_header(header[63:60], header[19:18]) && header[59:48] != 12'd0;
        phase_next = 6'd0;

        // Keep the last video format between packets, for the OSD positions
        if (header[63:60] == TYPE_VIDEO) begin
          packet_next = 1'b1;
          packet_line_next = header[47:36];
          packet_pixel_next = {1'b0, header[35:22]};
          line_next = header[47:36];
          sampling_next = header[21:20];
          depth_next = header[19:18];
          next_pixel_next = {1'b0, header[35:22]};
        end
        if ((header[63:60] == TYPE_VIDEO || header[63:60] == TYPE_DSC) && starts_frame) begin
          frame_next = frame_next + 4'd1;
        end
      end
      if (s == 0) begin
        unit_frame_next = frame_next;
      end
    end

    if (stream_cut) begin
      active_next = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      line <= 12'd0;
      sampling <= 2'd0;
      depth <= 2'd0;
      next_pixel <= 15'd0;
      phase <= 6'd0;
      frame <= 4'd0;
      units_on <= 1'b0;
      unit_eligible <= 6'd0;
      unit_pixel <= '0;
      unit_line <= 12'd0;
      unit_frame <= 4'd0;
      unit_sampling <= 2'd0;
      unit_depth <= 2'd0;
      unit_shift <= 7'd0;
      carry_on <= 1'b0;
      tail_valid <= 1'b0;
      tail_index <= 3'd0;
      frame_valid <= 1'b0;
      frame_number <= 4'd0;
      packet_valid <= 1'b0;
      packet_line <= 12'd0;
      packet_pixel <= 15'd0;
    end else begin
      packet_valid <= packet_next;
      packet_line <= packet_line_next;
      packet_pixel <= packet_pixel_next;
      active <= active_next;
      line <= line_next;
      sampling <= sampling_next;
      depth <= depth_next;
      next_pixel <= next_pixel_next;
      phase <= phase_next;
      frame <= frame_next;
      units_on <= span_on;
      unit_eligible <= eligible;
      for (int j = 0; j < 6; j++) begin
        unit_pixel[15*j +: 15] <= pixel[j];
      end
      unit_line <= span_line;
      unit_frame <= unit_frame_next;
      unit_sampling <= span_sampling;
      unit_depth <= span_depth;
      unit_shift <= 7'(span_unit) - span_start[6:0] + 7'd64;
      carry_on <= span_carry;
      tail_valid <= tail_next;
      tail_index <= started_count - 3'd1;
      frame_valid <= frame_next != frame;
      frame_number <= frame_next;
    end
  end

endmodule
