Release 1.3: the splice queue drops late decisions by an owed count

A lane counts the decisions owed to data characters that read B passed
without one, and drops up to two of them from the queue's head in every
cycle, with or without characters. A character takes the head only when
nothing more is owed and the tags are equal. Applied by make (eco/eco.mk) to
a copy of the sources in build/eco/src.

diff --git a/rtl/splice_queue.sv b/rtl/splice_queue.sv
index 8415f25..191e02b 100644
--- a/rtl/splice_queue.sv
+++ b/rtl/splice_queue.sv
@@ -217,38 +217,67 @@ module splice_queue (
     end
   end
 
-  // Drop decisions 1 to 7 behind each character, then use the head if it
-  // matches. Up to two drops are made in a cycle, shared by the characters
-  // in order, so a backlog drains while the lane runs below two characters
-  // a cycle and every drop has its own status bit.
-  logic [1:0] drop_first;
-  logic [1:0] start_second;
-  logic [1:0] drop_second;
-
+  // Count the decisions owed to characters that read B passed without one.
+  // The top returns them later, in character order, so they are the next
+  // ones to reach the head, and each is dropped there by count rather than
+  // by tag, which cannot tell a decision eight or more characters late.
+  logic [5:0] owed;
+  logic [3:0] present;
+  logic [1:0] drops;
+  logic       settled;
+  logic [1:0] lost;
+  logic [1:0] owe;
+
+  // mark the window places that hold a decision this cycle
   always_comb begin
-    drop_first = 2'd0;
-    if (data_character[0] && behind[0][0]) begin
-      drop_first = behind[0][1] ? 2'd2 : 2'd1;
+    for (int k = 0; k < 4; k++) begin
+      present[k] = count > 6'(k)
+                || (accept[0] && count == 6'(k))
+                || (accept[1] && count + 6'd1 == 6'(k));
     end
-    use_place[0]    = drop_first;
-    use_decision[0] = data_character[0] && equal[0][use_place[0]];
+  end
 
-    start_second = drop_first + {1'b0, use_decision[0]};
-    drop_second  = 2'd0;
-    if (data_character[1] && drop_first != 2'd2 && behind[1][start_second]) begin
-      drop_second = (drop_first == 2'd0 && behind[1][start_second + 2'd1]) ? 2'd2 : 2'd1;
+  // Drop up to two owed decisions a cycle, with or without characters, then
+  // serve the characters in slot order. A character takes the decision at
+  // its place only when nothing is owed ahead of it and the tags are equal.
+  // A decision whose tag is ahead of the character's shows that the
+  // character's own was lost at a full queue, so nothing is owed for it.
+  always_comb begin
+    drops = 2'd0;
+    if (owed != 6'd0 && present[0]) begin
+      drops = (owed > 6'd1 && present[1]) ? 2'd2 : 2'd1;
     end
-    use_place[1]    = start_second + drop_second;
-    use_decision[1] = data_character[1] && equal[1][use_place[1]];
+    settled = owed == 6'(drops);
+
+    use_place[0]    = drops;
+    use_decision[0] = data_character[0] && settled && present[use_place[0]] && equal[0][use_place[0]];
+    lost[0]         = data_character[0] && settled && present[use_place[0]]
+                   && !equal[0][use_place[0]] && !behind[0][use_place[0]];
+    owe[0]          = data_character[0] && !use_decision[0] && !lost[0];
+
+    use_place[1]    = drops + {1'b0, use_decision[0]};
+    use_decision[1] = data_character[1] && settled && !owe[0] && present[use_place[1]] && equal[1][use_place[1]];
+    lost[1]         = data_character[1] && settled && !owe[0] && present[use_place[1]]
+                   && !equal[1][use_place[1]] && !behind[1][use_place[1]];
+    owe[1]          = data_character[1] && !use_decision[1] && !lost[1];
 
-    pop = {1'b0, start_second} + {1'b0, drop_second} + {2'b00, use_decision[1]};
+    pop = {1'b0, drops} + {2'b00, use_decision[0]} + {2'b00, use_decision[1]};
+  end
+
+  // keep the owed count, held at its top value
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      owed <= 6'd0;
+    end else begin
+      logic [6:0] total;
+      total = {1'b0, owed} - {5'd0, drops} + {6'd0, owe[0]} + {6'd0, owe[1]};
+      owed  <= total > 7'd63 ? 6'd63 : total[5:0];
+    end
   end
 
   // report the drops as a count of ones, and the characters left without
   always_comb begin
-    logic [2:0] drops;
-    drops      = {1'b0, drop_first} + {1'b0, drop_second};
-    dropped    = {drops == 3'd2, drops != 3'd0};
+    dropped    = {drops == 2'd2, drops != 2'd0};
     missing[0] = data_character[0] && !use_decision[0];
     missing[1] = data_character[1] && !use_decision[1];
   end
