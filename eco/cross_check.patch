--- a/rtl/cross_check.v
+++ b/rtl/cross_check.v
@@ -78,7 +78,10 @@
     reg  [8:0]  right_near;
     reg  [9:0]  left_difference;
     reg  [9:0]  right_difference;
-    reg  [30:0] checked_word;
+    reg  [23:0] checked_vector;
+    reg  [30:24] checked_flags;
+    reg         from_left;
+    reg  [1:0]  occlusion;
     reg  [1:0]  stage_count;
     reg  [30:0] stage_data0;
     reg  [30:0] stage_data1;
@@ -114,6 +117,10 @@
     wire        front;
     wire        behind;
     wire [1:0]  depth_order;
+    wire        left_farther;
+    wire        checked_load;
+    wire        vector_load;
+    wire [30:0] checked_word;
 
     // Row fields
     assign eye = row_in_frame[0];
@@ -217,15 +224,26 @@
             out_near <= eye ? {own_word[19], own_word[19:12]} : -{own_word[19], own_word[19:12]};
         end else begin
             out_disparity <= own_word[35:24];
-            out_near <= eye ? {own_word[31], own_word[31:24]} : -{own_word[31], own_word[31:24]};
+            out_near <= left_farther ? left_near : right_near;
         end
         right_near <= eye ? {next_word[19], next_word[19:12]} : -{next_word[19], next_word[19:12]};
+        from_left <= left_farther;
     end
 
     // Check, stage 4
     always @(posedge clk) begin
         left_difference <= {out_near[8], out_near} - {left_near[8], left_near};
         right_difference <= {out_near[8], out_near} - {right_near[8], right_near};
+
+        // Label by the neighbours' motion x, left minus right
+        // Motion points from the block back to the prior frame, so a left
+        // neighbour with the larger motion x parts from the right one.
+        if (~has_left | ~has_right | (checked_word[7:0] == next_word[7:0]))
+            occlusion <= 2'd3;
+        else if ($signed(checked_word[7:0]) > $signed(next_word[7:0]))
+            occlusion <= 2'd2;
+        else
+            occlusion <= 2'd1;
     end
 
     // Depth order against the real neighbours
@@ -236,18 +254,40 @@
     assign behind = (~has_left | ($signed(left_difference) < -$signed({4'd0, depth_limit}))) & (~has_right | ($signed(right_difference) < -$signed({4'd0, depth_limit})));
     assign depth_order = front ? 2'd1 : (behind ? 2'd2 : 2'd0);
 
+    // Pick the farther neighbour, the left one on a tie
+    // Stage 3 reads right_near here one edge ahead of its own stage. That is
+    // safe because next_word is held from its capture to the end of the block.
+    assign left_farther = ~has_right | (has_left & ($signed(left_near) <= $signed(right_near)));
+
     // Check, stage 5
+    // Load only on the last compute edge, so that the register keeps block
+    // b - 1's word while block b reads it as the left neighbour. The hold is
+    // a data enable, which leaves these registers on their clock leaves.
+    assign checked_load = (state == STATE_COMPUTE) & (compute_count == 3'd3);
+    assign vector_load = checked_load & (consistent | ~from_left);
+
+    // Skip the vector when a failing block takes the left neighbour, because
+    // that vector is already in the register.
+    always @(posedge clk) begin
+        if (vector_load) begin
+            checked_vector[7:0] <= consistent ? own_word[7:0] : next_word[7:0];
+            checked_vector[11:8] <= consistent ? own_word[11:8] : next_word[11:8];
+            checked_vector[23:12] <= consistent ? out_disparity : next_word[23:12];
+        end
+    end
+
     always @(posedge clk) begin
-        checked_word[7:0] <= own_word[7:0];
-        checked_word[11:8] <= own_word[11:8];
-        checked_word[23:12] <= out_disparity;
-        checked_word[24] <= (row_in_frame == 7'd0) & (block == 7'd0);
-        checked_word[25] <= ~consistent;
-        checked_word[26] <= disagreement;
-        checked_word[28:27] <= 2'd0;
-        checked_word[30:29] <= depth_order;
+        if (checked_load) begin
+            checked_flags[24] <= (row_in_frame == 7'd0) & (block == 7'd0);
+            checked_flags[25] <= ~consistent;
+            checked_flags[26] <= disagreement;
+            checked_flags[28:27] <= consistent ? 2'd0 : occlusion;
+            checked_flags[30:29] <= depth_order;
+        end
     end
 
+    assign checked_word = {checked_flags, checked_vector};
+
     // Checked-vector write and stream push
     assign write_request = (state == STATE_OUTPUT) & ~write_done;
     assign push = (state == STATE_OUTPUT) & ~push_done & (stage_count != 2'd2);
