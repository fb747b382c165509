Trigger path lane reset: a burst given up before its first group leaves drops its SOT bytes with it.

diff --git a/rtl/top_trigger_align.sv b/rtl/top_trigger_align.sv
index 694ded1..5024714 100644
--- a/rtl/top_trigger_align.sv
+++ b/rtl/top_trigger_align.sv
@@ -240,7 +240,9 @@ module top_trigger_align (
         pop = pop | same_burst;
       end
     end else if (finish) begin
-      pop = pop | (burst_lanes & head_valid & head_end);
+      // A burst given up before its first group leaves still has its SOT bytes at the heads. They go with it,
+      // or the same burst would align again and again while a lane is not ready.
+      pop = pop | (burst_lanes & head_valid & (head_end | {4{first_group}}));
     end else if (take_group) begin
       pop = pop | burst_lanes;
     end
