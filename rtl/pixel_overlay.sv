// Pixel overlay bits

module pixel_overlay (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         units_on,
  input  logic [1:0]   unit_sampling,
  input  logic [8:0]   unit_format,
  input  logic         line_odd,
  input  logic [6:0]   unit_shift,
  input  logic         carry_on,
  input  logic         tail_valid,
  input  logic [2:0]   tail_index,
  input  logic [5:0]   unit_indexed,
  input  logic [23:0]  unit_index,
  input  logic [3:0]   key,
  input  logic [575:0] palette,

  input  logic [1:0]   audio_valid,
  input  logic [127:0] audio_data,

  output logic [142:0] replace_bits,
  output logic [142:0] replace_mask,
  output logic [1:0]   audio_mask,
  output logic [3:0]   fine_shift
);

  localparam int PLACED = 176;
  localparam int UNITS  = 7;

  // format f = class * 3 + depth code, class 0 for 4:4:4, 1 for 4:2:2, 2 for 4:2:0
  function automatic int format_unit(input int format);
    int component;
    component = 8 + 2 * (format % 3);
    format_unit = (format / 3 == 1) ? 4 * component : 3 * component;
  endfunction

  function automatic int source_slot(input int format, input int position);
    source_slot = position / format_unit(format);
    if (source_slot >= UNITS) begin
      source_slot = -1;
    end
  endfunction

  // 4:2:2 repeats Y before Cr, and 4:2:0 repeats Y before the chroma in field 1
  function automatic int source_bit(input int format, input int position);
    int unit;
    int offset;
    int component;
    int order;
    int field;
    unit = format_unit(format);
    component = 8 + 2 * (format % 3);
    offset = position % unit;
    order = offset / component;
    if (format / 3 == 1) begin
      field = (order == 0 || order == 2) ? 2 : (order == 1 ? 1 : 0);
    end else if (format / 3 == 2) begin
      field = (order == 2) ? 1 : 2;
    end else begin
      field = 2 - order;
    end
    source_bit = 36 * source_slot(format, position) + 12 * field + component - 1 - offset % component;
  endfunction

  logic [251:0] entries;
  logic [6:0]   flags;
  logic [35:0]  carry_entry;
  logic         carry_replace;

  // Look up the colour table
  always_comb begin
    entries[35:0] = carry_entry;
    flags[0] = carry_on && carry_replace;
    for (int j = 0; j < 6; j++) begin
      logic [35:0] entry;
      entry = palette[36 * unit_index[4*j +: 4] +: 36];
      if (unit_sampling == 2'd3 && line_odd) begin
        entry[23:12] = entry[11:0];
      end
      entries[36*(j+1) +: 36] = entry;
      flags[j+1] = unit_indexed[j] && unit_index[4*j +: 4] != key;
    end
  end

  // Pad the unit table to eight for the tail select
  logic [7:0]   tail_flags;
  logic [287:0] tail_entries;

  assign tail_flags = {2'd0, flags[6:1]};
  assign tail_entries = {72'd0, entries[251:36]};

  // Place the units at multiples of the unit size
  logic [PLACED-1:0] placed_bits;
  logic [PLACED-1:0] placed_mask;

  for (genvar p = 0; p < PLACED; p++) begin : g_place
    logic [8:0] value_by_format;
    logic [8:0] mask_by_format;
    for (genvar f = 0; f < 9; f++) begin : g_format
      localparam int SLOT = source_slot(f, p);
      localparam int BIT  = (SLOT >= 0) ? source_bit(f, p) : 0;
      if (SLOT >= 0) begin : g_unit
        assign value_by_format[f] = entries[BIT];
        assign mask_by_format[f] = flags[SLOT];
      end else begin : g_none
        assign value_by_format[f] = 1'b0;
        assign mask_by_format[f] = 1'b0;
      end
    end
    assign placed_bits[PLACED - 1 - p] = |(value_by_format & unit_format);
    assign placed_mask[PLACED - 1 - p] = |(mask_by_format & unit_format);
  end

  // Shift by whole sixteens ahead of the final shift
  logic [6:0]   right_shift;
  logic [142:0] shifted_bits;
  logic [142:0] shifted_mask;

  always_comb begin
    right_shift = 7'd112 - {unit_shift[6:4], 4'd0};
    shifted_bits = 143'({64'd0, placed_bits, 15'd0} >> right_shift);
    shifted_mask = 143'({64'd0, placed_mask, 15'd0} >> right_shift);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      replace_bits <= '0;
      replace_mask <= '0;
      audio_mask <= 2'd0;
      fine_shift <= 4'd0;
      carry_entry <= 36'd0;
      carry_replace <= 1'b0;
    end else begin
      // Merge the replacement payload without a select, because it arrives
      // late with a wide fan-out. It is zero outside its valid slots, and a
      // cycle that holds replaced columns places no unit.
      replace_bits <= (shifted_bits & shifted_mask) | {audio_data, 15'd0};
      replace_mask <= shifted_mask;
      audio_mask <= audio_valid;
      fine_shift <= units_on ? unit_shift[3:0] : 4'd0;

      // Keep the unit that runs into the next cycle
      if (units_on) begin
        carry_replace <= tail_valid && tail_flags[tail_index];
        carry_entry <= tail_entries[36 * 32'(tail_index) +: 36];
      end
    end
  end

endmodule
