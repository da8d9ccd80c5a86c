diff --git a/rtl/frl_link.sv b/rtl/frl_link.sv
index 0d6885d..a220748 100644
--- a/rtl/frl_link.sv
+++ b/rtl/frl_link.sv
@@ -142,6 +142,7 @@ module frl_link #(
   logic [127:0] gated_data;
   logic [1:0]   gated_frame_start;
   logic [1:0]   gated_whole;
+  logic [1:0]   gated_late;
   logic         gated_cut;
   logic [7:0]   gated_enable;
   logic         gated_select;
@@ -171,6 +172,7 @@ module frl_link #(
     .out_data              (gated_data),
     .out_frame_start       (gated_frame_start),
     .out_whole             (gated_whole),
+    .out_late              (gated_late),
     .out_cut               (gated_cut),
     .out_enable            (gated_enable),
     .out_select            (gated_select),
@@ -189,6 +191,7 @@ module frl_link #(
   logic [127:0] s3_data;
   logic [1:0]   s3_frame_start;
   logic [1:0]   s3_whole;
+  logic [1:0]   s3_late;
   logic         s3_cut;
   logic [7:0]   s3_enable;
   logic         s3_select;
@@ -204,6 +207,7 @@ module frl_link #(
       s3_data <= '0;
       s3_frame_start <= '0;
       s3_whole <= '0;
+      s3_late <= '0;
       s3_cut <= '0;
       s3_enable <= '0;
       s3_select <= '0;
@@ -217,6 +221,7 @@ module frl_link #(
       s3_data <= gated_data;
       s3_frame_start <= gated_frame_start;
       s3_whole <= gated_whole;
+      s3_late <= gated_late;
       s3_cut <= gated_cut;
       s3_enable <= gated_enable;
       s3_select <= gated_select;
@@ -395,6 +400,8 @@ module frl_link #(
   logic [1:0]   s4_depth;
   logic [6:0]   s4_unit_shift;
   logic         s4_carry_on;
+  logic [5:0]   s4_split;
+  logic         s4_carry_split;
   logic         s4_tail_valid;
   logic [2:0]   s4_tail_index;
   logic         s4_packet_valid;
@@ -410,6 +417,7 @@ module frl_link #(
     .stream_last    (s3_last),
     .stream_data    (s3_data),
     .stream_cut     (s3_cut),
+    .stream_late    (s3_late),
     .overlay_enable (overlay_enable),
     .window_x0      (window_x0),
     .window_x1      (window_x1),
@@ -425,6 +433,8 @@ module frl_link #(
     .unit_depth     (s4_depth),
     .unit_shift     (s4_unit_shift),
     .carry_on       (s4_carry_on),
+    .unit_split     (s4_split),
+    .carry_split    (s4_carry_split),
     .tail_valid     (s4_tail_valid),
     .tail_index     (s4_tail_index),
     .packet_valid   (s4_packet_valid),
@@ -482,6 +492,8 @@ module frl_link #(
   logic [6:0]   s5_unit_shift;
   logic [3:0]   s5_key;
   logic         s5_carry_on;
+  logic [5:0]   s5_split;
+  logic         s5_carry_split;
   logic         s5_tail_valid;
   logic [2:0]   s5_tail_index;
 
@@ -494,6 +506,8 @@ module frl_link #(
       s5_unit_shift <= 7'd0;
       s5_key <= 4'd0;
       s5_carry_on <= 1'b0;
+      s5_split <= 6'd0;
+      s5_carry_split <= 1'b0;
       s5_tail_valid <= 1'b0;
       s5_tail_index <= 3'd0;
     end else begin
@@ -504,6 +518,8 @@ module frl_link #(
       s5_unit_shift <= s4_unit_shift;
       s5_key <= key;
       s5_carry_on <= s4_carry_on;
+      s5_split <= s4_split;
+      s5_carry_split <= s4_carry_split;
       s5_tail_valid <= s4_tail_valid;
       s5_tail_index <= s4_tail_index;
     end
@@ -545,6 +561,8 @@ module frl_link #(
     .line_odd      (s5_line_odd),
     .unit_shift    (s5_unit_shift),
     .carry_on      (s5_carry_on),
+    .unit_split    (s5_split),
+    .carry_split   (s5_carry_split),
     .tail_valid    (s5_tail_valid),
     .tail_index    (s5_tail_index),
     .unit_indexed  (s5_indexed),
diff --git a/rtl/link_packet_gate.sv b/rtl/link_packet_gate.sv
index 6f549eb..4fcd351 100644
--- a/rtl/link_packet_gate.sv
+++ b/rtl/link_packet_gate.sv
@@ -25,6 +25,7 @@ module link_packet_gate (
   output logic [127:0] out_data,
   output logic [1:0]   out_frame_start,
   output logic [1:0]   out_whole,
+  output logic [1:0]   out_late,
   output logic         out_cut,
   output logic [7:0]   out_enable,
   output logic         out_select,
@@ -348,6 +349,7 @@ module link_packet_gate (
     out_data = '0;
     out_frame_start = 2'd0;
     out_whole = 2'd0;
+    out_late = 2'd0;
     out_select = first_valid && first.stream;
     if (first_valid && first.stream) begin
       out_valid[0] = 1'b1;
@@ -356,6 +358,7 @@ module link_packet_gate (
       out_data[127:64] = first.data;
       out_frame_start[0] = first.frame_start;
       out_whole[0] = leaving_whole[0];
+      out_late[0] = leaving_late[0];
       if (second_valid && second.stream) begin
         out_valid[1] = 1'b1;
         out_header[1] = second.header;
@@ -363,6 +366,7 @@ module link_packet_gate (
         out_data[63:0] = second.data;
         out_frame_start[1] = second.frame_start;
         out_whole[1] = leaving_whole[1];
+        out_late[1] = leaving_late[1];
       end
     end else if (second_valid && second.stream) begin
       out_valid[0] = 1'b1;
@@ -371,6 +375,7 @@ module link_packet_gate (
       out_data[127:64] = second.data;
       out_frame_start[0] = second.frame_start;
       out_whole[0] = leaving_whole[1];
+      out_late[0] = leaving_late[1];
     end
     out_cut = (second_valid && second.cut) || (first_valid && first.cut && !(second_valid && second.stream));
 
diff --git a/rtl/pixel_overlay.sv b/rtl/pixel_overlay.sv
index 4f03c7a..715659b 100644
--- a/rtl/pixel_overlay.sv
+++ b/rtl/pixel_overlay.sv
@@ -10,6 +10,8 @@ module pixel_overlay (
   input  logic         line_odd,
   input  logic [6:0]   unit_shift,
   input  logic         carry_on,
+  input  logic [5:0]   unit_split,
+  input  logic         carry_split,
   input  logic         tail_valid,
   input  logic [2:0]   tail_index,
   input  logic [5:0]   unit_indexed,
@@ -72,7 +74,7 @@ module pixel_overlay (
   // Look up the colour table
   always_comb begin
     entries[35:0] = carry_entry;
-    flags[0] = carry_on && carry_replace;
+    flags[0] = carry_on && carry_replace && !carry_split;
     for (int j = 0; j < 6; j++) begin
       logic [35:0] entry;
       entry = palette[36 * unit_index[4*j +: 4] +: 36];
@@ -80,7 +82,7 @@ module pixel_overlay (
         entry[23:12] = entry[11:0];
       end
       entries[36*(j+1) +: 36] = entry;
-      flags[j+1] = unit_indexed[j] && unit_index[4*j +: 4] != key;
+      flags[j+1] = unit_indexed[j] && unit_index[4*j +: 4] != key && !unit_split[j];
     end
   end
 
diff --git a/rtl/pixel_units.sv b/rtl/pixel_units.sv
index 970995c..5381b93 100644
--- a/rtl/pixel_units.sv
+++ b/rtl/pixel_units.sv
@@ -9,6 +9,7 @@ module pixel_units (
   input  logic [1:0]   stream_last,
   input  logic [127:0] stream_data,
   input  logic         stream_cut,
+  input  logic [1:0]   stream_late,
 
   input  logic         overlay_enable,
   input  logic [13:0]  window_x0,
@@ -26,6 +27,8 @@ module pixel_units (
   output logic [1:0]   unit_depth,
   output logic [6:0]   unit_shift,
   output logic         carry_on,
+  output logic [5:0]   unit_split,
+  output logic         carry_split,
   output logic         tail_valid,
   output logic [2:0]   tail_index,
 
@@ -79,6 +82,7 @@ module pixel_units (
   logic [5:0]  span_unit;
   logic        span_carry;
   logic        span_header;
+  logic        span_last_late;
 
   always_comb begin
     span_on = 1'b0;
@@ -91,12 +95,14 @@ module pixel_units (
     span_depth = depth;
     span_carry = 1'b0;
     span_header = 1'b0;
+    span_last_late = stream_late[0];
     if (active && stream_valid[0] && !stream_header[0]) begin
       span_on = 1'b1;
       span_carry = phase != 6'd0;
       if (stream_valid[1] && !stream_header[1]) begin
         span_end = 8'd128;
         span_ends = stream_last[1];
+        span_last_late = stream_late[1];
       end
     end else if (stream_valid[0] && stream_header[0] && video_header(stream_data[127:124], stream_data[83:82])
                  && stream_valid[1] && !stream_header[1]) begin
@@ -109,6 +115,7 @@ module pixel_units (
       span_line = stream_data[111:100];
       span_sampling = stream_data[85:84];
       span_depth = stream_data[83:82];
+      span_last_late = stream_late[1];
     end
     span_unit = unit_bits(span_sampling, span_depth);
   end
@@ -154,6 +161,23 @@ module pixel_units (
     end
   end
 
+  // Find the units that start in a late column and end in an in-time one.
+  // A late column leaves with mask zero, so such a unit is left as received
+  // in the in-time column too. A unit that ends in a late column keeps its
+  // entry in the column before, whose decisions have left by then.
+  logic        tail_late;
+  logic [5:0]  split;
+  logic        carry_split_next;
+
+  always_comb begin
+    logic late_then_in_time;
+    late_then_in_time = span_end[7] && stream_late[0] && !stream_late[1];
+    for (int j = 0; j < 6; j++) begin
+      split[j] = late_then_in_time && start[j] < 9'd64 && start[j+1] > 9'd64;
+    end
+    carry_split_next = span_carry && tail_late && !stream_late[0];
+  end
+
   // Test the window from the kept position and from a header alike
   logic [5:0]  kept_inside;
   logic [5:0]  header_inside;
@@ -277,6 +301,9 @@ module pixel_units (
       unit_depth <= 2'd0;
       unit_shift <= 7'd0;
       carry_on <= 1'b0;
+      unit_split <= 6'd0;
+      carry_split <= 1'b0;
+      tail_late <= 1'b0;
       tail_valid <= 1'b0;
       tail_index <= 3'd0;
       frame_valid <= 1'b0;
@@ -306,6 +333,11 @@ module pixel_units (
       unit_depth <= span_depth;
       unit_shift <= 7'(span_unit) - span_start[6:0] + 7'd64;
       carry_on <= span_carry;
+      unit_split <= split;
+      carry_split <= carry_split_next;
+      if (span_on) begin
+        tail_late <= span_last_late;
+      end
       tail_valid <= tail_next;
       tail_index <= started_count - 3'd1;
       frame_valid <= frame_next != frame;
