Stream path window check: SOT times compared modulo 2^48, a masked lane left out by the check mask.

diff --git a/rtl/top_deskew.sv b/rtl/top_deskew.sv
index edad876..88b384f 100644
--- a/rtl/top_deskew.sv
+++ b/rtl/top_deskew.sv
@@ -260,7 +260,6 @@ module top_deskew (
   logic [3:0]  upper_below;
   logic [3:0]  upper_equal;
   logic [3:0]  lower_within;
-  logic [47:0] masked [4];
   logic        upper_below_01;
   logic        upper_equal_01;
   logic        lower_below_01;
@@ -271,38 +270,44 @@ module top_deskew (
   logic        upper_equal_min;
   logic        lower_below_min;
 
-  always_comb begin
-    for (int k = 0; k < 4; k++) begin
-      masked[k] = check_mask[k] ? sot_time[k] : {48{1'b1}};
-    end
-  end
+  // Sign of the upper halves' difference
+  function automatic logic upper_sign(input logic [23:0] first, input logic [23:0] second);
+    logic [23:0] difference;
+    difference = first - second;
+    return difference[23];
+  endfunction
 
   always_ff @(posedge clk) begin
     if (phase == WAIT) begin
       check_mask <= candidate & lanes_on;
     end
     // Every 48-bit comparison is taken in two halves a cycle apart; the check's inputs hold still
-    // meanwhile.
-    upper_below_01 <= masked[0][47:24] < masked[1][47:24];
-    upper_equal_01 <= masked[0][47:24] == masked[1][47:24];
-    lower_below_01 <= masked[0][23:0] < masked[1][23:0];
-    upper_below_23 <= masked[2][47:24] < masked[3][47:24];
-    upper_equal_23 <= masked[2][47:24] == masked[3][47:24];
-    lower_below_23 <= masked[2][23:0] < masked[3][23:0];
-    time_01 <= (upper_below_01 | (upper_equal_01 & lower_below_01)) ? masked[0] : masked[1];
-    time_23 <= (upper_below_23 | (upper_equal_23 & lower_below_23)) ? masked[2] : masked[3];
-    upper_below_min <= time_01[47:24] < time_23[47:24];
+    // meanwhile. Times are compared modulo 2^48 by the sign of their difference, so the order holds
+    // across the timebase's wrap for times less than 2^47 samples apart. A masked lane is never chosen.
+    upper_below_01 <= upper_sign(sot_time[0][47:24], sot_time[1][47:24]);
+    upper_equal_01 <= sot_time[0][47:24] == sot_time[1][47:24];
+    lower_below_01 <= sot_time[0][23:0] < sot_time[1][23:0];
+    upper_below_23 <= upper_sign(sot_time[2][47:24], sot_time[3][47:24]);
+    upper_equal_23 <= sot_time[2][47:24] == sot_time[3][47:24];
+    lower_below_23 <= sot_time[2][23:0] < sot_time[3][23:0];
+    time_01 <= (!check_mask[1] | (check_mask[0] & (upper_below_01 | (upper_equal_01 & lower_below_01))))
+             ? sot_time[0] : sot_time[1];
+    time_23 <= (!check_mask[3] | (check_mask[2] & (upper_below_23 | (upper_equal_23 & lower_below_23))))
+             ? sot_time[2] : sot_time[3];
+    upper_below_min <= upper_sign(time_01[47:24], time_23[47:24]);
     upper_equal_min <= time_01[47:24] == time_23[47:24];
     lower_below_min <= time_01[23:0] < time_23[23:0];
-    time_min <= (upper_below_min | (upper_equal_min & lower_below_min)) ? time_01 : time_23;
+    time_min <= (!(check_mask[2] | check_mask[3])
+                 | ((check_mask[0] | check_mask[1]) & (upper_below_min | (upper_equal_min & lower_below_min))))
+              ? time_01 : time_23;
     time_limit <= time_min + {36'd0, cfg_window};
     time_near <= time_min + BURST_SPAN;
     for (int k = 0; k < 4; k++) begin
-      upper_below[k] <= sot_time[k][47:24] < time_limit[47:24];
+      upper_below[k] <= upper_sign(sot_time[k][47:24], time_limit[47:24]);
       upper_equal[k] <= sot_time[k][47:24] == time_limit[47:24];
       lower_within[k] <= sot_time[k][23:0] <= time_limit[23:0];
       in_window[k] <= check_mask[k] & (upper_below[k] | (upper_equal[k] & lower_within[k]));
-      near_upper_below[k] <= sot_time[k][47:24] < time_near[47:24];
+      near_upper_below[k] <= upper_sign(sot_time[k][47:24], time_near[47:24]);
       near_upper_equal[k] <= sot_time[k][47:24] == time_near[47:24];
       near_lower_within[k] <= sot_time[k][23:0] <= time_near[23:0];
       near[k] <= check_mask[k] & (near_upper_below[k] | (near_upper_equal[k] & near_lower_within[k]));
