diff --git a/rtl/frl_link.sv b/rtl/frl_link.sv
index a220748..9f45c2d 100644
--- a/rtl/frl_link.sv
+++ b/rtl/frl_link.sv
@@ -143,6 +143,7 @@ module frl_link #(
   logic [1:0]   gated_frame_start;
   logic [1:0]   gated_whole;
   logic [1:0]   gated_late;
+  logic [1:0]   gated_open;
   logic         gated_cut;
   logic [7:0]   gated_enable;
   logic         gated_select;
@@ -173,6 +174,7 @@ module frl_link #(
     .out_frame_start       (gated_frame_start),
     .out_whole             (gated_whole),
     .out_late              (gated_late),
+    .out_open              (gated_open),
     .out_cut               (gated_cut),
     .out_enable            (gated_enable),
     .out_select            (gated_select),
@@ -192,6 +194,7 @@ module frl_link #(
   logic [1:0]   s3_frame_start;
   logic [1:0]   s3_whole;
   logic [1:0]   s3_late;
+  logic [1:0]   s3_open;
   logic         s3_cut;
   logic [7:0]   s3_enable;
   logic         s3_select;
@@ -208,6 +211,7 @@ module frl_link #(
       s3_frame_start <= '0;
       s3_whole <= '0;
       s3_late <= '0;
+      s3_open <= '0;
       s3_cut <= '0;
       s3_enable <= '0;
       s3_select <= '0;
@@ -222,6 +226,7 @@ module frl_link #(
       s3_frame_start <= gated_frame_start;
       s3_whole <= gated_whole;
       s3_late <= gated_late;
+      s3_open <= gated_open;
       s3_cut <= gated_cut;
       s3_enable <= gated_enable;
       s3_select <= gated_select;
@@ -418,6 +423,7 @@ module frl_link #(
     .stream_data    (s3_data),
     .stream_cut     (s3_cut),
     .stream_late    (s3_late),
+    .stream_open    (s3_open),
     .overlay_enable (overlay_enable),
     .window_x0      (window_x0),
     .window_x1      (window_x1),
diff --git a/rtl/link_packet_gate.sv b/rtl/link_packet_gate.sv
index 4fcd351..21a54c2 100644
--- a/rtl/link_packet_gate.sv
+++ b/rtl/link_packet_gate.sv
@@ -26,6 +26,7 @@ module link_packet_gate (
   output logic [1:0]   out_frame_start,
   output logic [1:0]   out_whole,
   output logic [1:0]   out_late,
+  output logic [1:0]   out_open,
   output logic         out_cut,
   output logic [7:0]   out_enable,
   output logic         out_select,
@@ -34,6 +35,7 @@ module link_packet_gate (
   output logic [31:0]  out_lane_tag
 );
 
+  localparam logic [3:0] TYPE_VIDEO = 4'd1;
   localparam logic [3:0] TYPE_AUDIO = 4'd3;
 
   // A column's earliest character may wait LIMIT cycles in the deskew and
@@ -182,6 +184,115 @@ module link_packet_gate (
     end
   end
 
+  // Hold each payload column of a video packet but its last until the next
+  // stream column or a cut is here, or until holding it another cycle would
+  // make it miss its deadline or overflow the queue. A pixel unit that runs
+  // from the column into the next one is overlaid only when that next column
+  // is a payload column of the packet that leaves in time. The gate tells
+  // this with the column: a column is open when it leaves without such a
+  // next column, because it was released without one or the packet ended
+  // in a header or a cut. A header, an audio packet or a packet's last
+  // column is never held here, so this hold and the audio packet's hold are
+  // never both on.
+  logic        video;
+  logic        vhold;
+  logic [3:0]  vhold_row;
+  logic        row_open [DEPTH];
+
+  logic        video_next;
+  logic        vhold_next;
+  logic        vhold_incoming;
+  logic        vhold_index;
+  logic [3:0]  vhold_row_next;
+  logic [4:0]  vhold_at;
+  logic        old_resolved;
+  logic        old_open;
+  logic        incoming_open [2];
+
+  always_comb begin
+    logic [4:0] total;
+    logic [1:0] vahead;
+    logic       held_late;
+    logic [4:0] held_slack;
+    logic [4:0] written;
+    logic       open;
+    open = 1'b0;
+    video_next = video;
+    vhold_next = vhold;
+    vhold_incoming = 1'b0;
+    vhold_index = 1'b0;
+    old_resolved = 1'b0;
+    old_open = 1'b0;
+    incoming_open[0] = 1'b0;
+    incoming_open[1] = 1'b0;
+
+    // Walk the input: the next stream column or a cut resolves the held
+    // column, and a payload column of a video packet but its last is held
+    for (int i = 0; i < 2; i++) begin
+      if (2'(i) < incoming_count && (incoming[i].cut || incoming[i].stream)) begin
+        open = incoming[i].cut || incoming[i].header
+               || misses(incoming_late[i], incoming_slack[i], {1'b0, count} + 5'(i), 1'b0);
+        if (vhold_next) begin
+          if (vhold_incoming) begin
+            incoming_open[0] = open;
+          end else begin
+            old_resolved = 1'b1;
+            old_open = open;
+          end
+          vhold_next = 1'b0;
+          vhold_incoming = 1'b0;
+        end
+        if (incoming[i].cut) begin
+          video_next = 1'b0;
+        end else if (incoming[i].header) begin
+          video_next = incoming[i].data[63:60] == TYPE_VIDEO && incoming[i].data[19:18] != 2'd3
+                       && incoming[i].data[59:48] != 12'd0;
+        end else begin
+          if (video_next && !incoming[i].last) begin
+            vhold_next = 1'b1;
+            vhold_incoming = 1'b1;
+            vhold_index = 1'(i);
+          end
+          if (incoming[i].last) begin
+            video_next = 1'b0;
+          end
+        end
+      end
+    end
+
+    // Release the held column, open, when another cycle would make it miss
+    // or when the queue would overflow behind it
+    total = {1'b0, count} + 5'(incoming_count);
+    vhold_at = {1'b0, row_position[vhold_row]};
+    held_late = row_late[vhold_row];
+    held_slack = row_slack[vhold_row];
+    if (vhold_incoming) begin
+      vhold_at = {1'b0, count} + 5'(vhold_index);
+      held_late = incoming_late[vhold_index];
+      held_slack = incoming_slack[vhold_index];
+    end
+    vahead = (vhold_at >= 5'd2) ? 2'd2 : vhold_at[1:0];
+    if (vhold_next && (misses(held_late, held_slack, vhold_at - 5'(vahead), 1'b1)
+                       || total - 5'(vahead) > 5'(DEPTH))) begin
+      vhold_next = 1'b0;
+      if (vhold_incoming) begin
+        incoming_open[vhold_index] = 1'b1;
+      end else begin
+        old_resolved = 1'b1;
+        old_open = 1'b1;
+      end
+      vhold_incoming = 1'b0;
+    end
+
+    // An incoming column that stays held is written at its place behind the
+    // stored ones
+    written = {1'b0, write_pointer} + 5'(vhold_index);
+    vhold_row_next = vhold_row;
+    if (vhold_incoming) begin
+      vhold_row_next = (written >= 5'(DEPTH)) ? 4'(written - 5'(DEPTH)) : written[3:0];
+    end
+  end
+
   always_comb begin
     logic       held_miss;
     logic       holding_old;
@@ -299,6 +410,9 @@ module link_packet_gate (
     if (pending_next && header_at < 5'(leave)) begin
       leave = header_at[1:0];
     end
+    if (vhold_next && vhold_at < 5'(leave)) begin
+      leave = vhold_at[1:0];
+    end
     position_next = 4'(header_at - 5'(leave));
   end
 
@@ -306,6 +420,7 @@ module link_packet_gate (
   column_t     leaving [2];
   logic        leaving_late [2];
   logic        leaving_whole [2];
+  logic        leaving_open [2];
   logic        head_frame_start;
 
   always_comb begin
@@ -318,10 +433,12 @@ module link_packet_gate (
         leaving[j] = row_entry[rows[j]];
         leaving_late[j] = row_late[rows[j]];
         leaving_whole[j] = row_whole[rows[j]] || (resolve_old && old_whole && rows[j] == header_row);
+        leaving_open[j] = (old_resolved && rows[j] == vhold_row) ? old_open : row_open[rows[j]];
       end else begin
         leaving[j] = incoming[j - int'(count)];
         leaving_late[j] = incoming_late[j - int'(count)];
         leaving_whole[j] = incoming_whole[j - int'(count)];
+        leaving_open[j] = incoming_open[j - int'(count)];
       end
     end
     if (4'(leave) < count) begin
@@ -350,6 +467,7 @@ module link_packet_gate (
     out_frame_start = 2'd0;
     out_whole = 2'd0;
     out_late = 2'd0;
+    out_open = 2'd0;
     out_select = first_valid && first.stream;
     if (first_valid && first.stream) begin
       out_valid[0] = 1'b1;
@@ -359,6 +477,7 @@ module link_packet_gate (
       out_frame_start[0] = first.frame_start;
       out_whole[0] = leaving_whole[0];
       out_late[0] = leaving_late[0];
+      out_open[0] = leaving_open[0];
       if (second_valid && second.stream) begin
         out_valid[1] = 1'b1;
         out_header[1] = second.header;
@@ -367,6 +486,7 @@ module link_packet_gate (
         out_frame_start[1] = second.frame_start;
         out_whole[1] = leaving_whole[1];
         out_late[1] = leaving_late[1];
+        out_open[1] = leaving_open[1];
       end
     end else if (second_valid && second.stream) begin
       out_valid[0] = 1'b1;
@@ -376,6 +496,7 @@ module link_packet_gate (
       out_frame_start[0] = second.frame_start;
       out_whole[0] = leaving_whole[1];
       out_late[0] = leaving_late[1];
+      out_open[0] = leaving_open[1];
     end
     out_cut = (second_valid && second.cut) || (first_valid && first.cut && !(second_valid && second.stream));
 
@@ -455,12 +576,16 @@ module link_packet_gate (
         row_late[r] <= 1'b0;
         row_whole[r] <= 1'b0;
         row_held[r] <= 1'b0;
+        row_open[r] <= 1'b0;
       end
       read_pointer <= 4'd0;
       write_pointer <= 4'd0;
       count <= 4'd0;
       pending <= 1'b0;
       header_position <= 4'd0;
+      video <= 1'b0;
+      vhold <= 1'b0;
+      vhold_row <= 4'd0;
     end else begin
       for (int r = 0; r < DEPTH; r++) begin
         logic       source;
@@ -472,6 +597,7 @@ module link_packet_gate (
           late = incoming_late[source];
           row_whole[r] <= incoming_whole[source];
           row_held[r] <= pending_next && incoming_held[source];
+          row_open[r] <= incoming_open[source];
         end else begin
           slack = row_slack[r];
           late = row_late[r];
@@ -481,6 +607,9 @@ module link_packet_gate (
           if (!pending_next || resolve_old) begin
             row_held[r] <= 1'b0;
           end
+          if (old_resolved && 4'(r) == vhold_row) begin
+            row_open[r] <= old_open;
+          end
         end
         row_late[r] <= late || slack == 5'd0;
         row_slack[r] <= (slack == 5'd0) ? 5'd0 : slack - 5'd1;
@@ -493,6 +622,9 @@ module link_packet_gate (
       count <= count + 4'(incoming_count) - 4'(leave);
       pending <= pending_next;
       header_position <= position_next;
+      video <= video_next;
+      vhold <= vhold_next;
+      vhold_row <= vhold_row_next;
     end
   end
 
diff --git a/rtl/pixel_units.sv b/rtl/pixel_units.sv
index 5381b93..cd3cc67 100644
--- a/rtl/pixel_units.sv
+++ b/rtl/pixel_units.sv
@@ -10,6 +10,7 @@ module pixel_units (
   input  logic [127:0] stream_data,
   input  logic         stream_cut,
   input  logic [1:0]   stream_late,
+  input  logic [1:0]   stream_open,
 
   input  logic         overlay_enable,
   input  logic [13:0]  window_x0,
@@ -83,6 +84,7 @@ module pixel_units (
   logic        span_carry;
   logic        span_header;
   logic        span_last_late;
+  logic        span_last_open;
 
   always_comb begin
     span_on = 1'b0;
@@ -96,6 +98,7 @@ module pixel_units (
     span_carry = 1'b0;
     span_header = 1'b0;
     span_last_late = stream_late[0];
+    span_last_open = stream_open[0];
     if (active && stream_valid[0] && !stream_header[0]) begin
       span_on = 1'b1;
       span_carry = phase != 6'd0;
@@ -103,6 +106,7 @@ module pixel_units (
         span_end = 8'd128;
         span_ends = stream_last[1];
         span_last_late = stream_late[1];
+        span_last_open = stream_open[1];
       end
     end else if (stream_valid[0] && stream_header[0] && video_header(stream_data[127:124], stream_data[83:82])
                  && stream_valid[1] && !stream_header[1]) begin
@@ -116,6 +120,7 @@ module pixel_units (
       span_sampling = stream_data[85:84];
       span_depth = stream_data[83:82];
       span_last_late = stream_late[1];
+      span_last_open = stream_open[1];
     end
     span_unit = unit_bits(span_sampling, span_depth);
   end
@@ -161,19 +166,26 @@ module pixel_units (
     end
   end
 
-  // Find the units that start in a late column and end in an in-time one.
-  // A late column leaves with mask zero, so such a unit is left as received
-  // in the in-time column too. A unit that ends in a late column keeps its
-  // entry in the column before, whose decisions have left by then.
+  // Find the units that are overlaid in neither of their two columns. A
+  // late column leaves with mask zero, so a unit that starts in a late column
+  // and ends in an in-time one is left as received in the in-time column too.
+  // A unit that starts in an in-time column is overlaid only when the gate
+  // found its next column to be a payload column that leaves in time before
+  // this column left (the column is not open). A unit that runs into the
+  // next cycle takes its split to its carried part through the overlay's
+  // carry flag.
   logic        tail_late;
   logic [5:0]  split;
   logic        carry_split_next;
 
   always_comb begin
     logic late_then_in_time;
+    logic in_time_then_open;
     late_then_in_time = span_end[7] && stream_late[0] && !stream_late[1];
+    in_time_then_open = span_end[7] && !stream_late[0] && stream_open[0];
     for (int j = 0; j < 6; j++) begin
-      split[j] = late_then_in_time && start[j] < 9'd64 && start[j+1] > 9'd64;
+      split[j] = ((late_then_in_time || in_time_then_open) && start[j] < 9'd64 && start[j+1] > 9'd64)
+                 || (started[j] && !whole[j] && !span_ends && !span_last_late && span_last_open);
     end
     carry_split_next = span_carry && tail_late && !stream_late[0];
   end
