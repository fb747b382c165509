Trigger path start check: a lane's start item is tested only while it is the lane's newest, and an older one restarts the wait as it leaves.

diff --git a/rtl/top_trigger.sv b/rtl/top_trigger.sv
index 2466191..ddef1ba 100644
--- a/rtl/top_trigger.sv
+++ b/rtl/top_trigger.sv
@@ -38,6 +38,7 @@ module top_trigger (
   logic [31:0] head_bytes;
   logic [23:0] head_tag;
   logic [95:0] start_tags;
+  logic [3:0]  head_newest;
   logic        start_refused;
   logic [3:0]  lost;
   logic [3:0]  pop;
@@ -59,6 +60,7 @@ module top_trigger (
     .head_byte     (head_bytes[7:0]),
     .head_tag      (head_tag),
     .start_tag     (start_tags[23:0]),
+    .head_newest   (head_newest[0]),
     .start_refused (start_refused),
     .lost          (lost[0]),
     .pop           (pop[0])
@@ -80,6 +82,7 @@ module top_trigger (
       .head_byte     (head_bytes[8*k +: 8]),
       .head_tag      (unused_tag),
       .start_tag     (start_tags[24*k +: 24]),
+      .head_newest   (head_newest[k]),
       .start_refused (unused_refused),
       .lost          (lost[k]),
       .pop           (pop[k])
@@ -107,6 +110,7 @@ module top_trigger (
     .head_bytes     (head_bytes),
     .head_tag       (head_tag),
     .start_tags     (start_tags),
+    .head_newest    (head_newest),
     .start_refused  (start_refused),
     .lost           (lost),
     .lane_ready     (lane_ready),
diff --git a/rtl/top_trigger_align.sv b/rtl/top_trigger_align.sv
index 1befb27..694ded1 100644
--- a/rtl/top_trigger_align.sv
+++ b/rtl/top_trigger_align.sv
@@ -10,6 +10,7 @@ module top_trigger_align (
   input  logic [31:0] head_bytes,        // lane k in bits 8k+7:8k
   input  logic [23:0] head_tag,          // lane 0
   input  logic [95:0] start_tags,        // lane k in bits 24k+23:24k
+  input  logic [3:0]  head_newest,       // the head's start is the lane's last SOT word
   input  logic        start_refused,     // lane 0's queue refused a start item
   input  logic [3:0]  lost,
   input  logic [3:0]  lane_ready,
@@ -55,7 +56,7 @@ module top_trigger_align (
 
   // Lane 0's queue accepts or refuses a burst's start item in the cycle that the store writes its time word, or
   // later when the SOT word held no whole byte, and always before the next burst's time word. A refusal therefore
-  // ends the hold of its own burst.
+  // ends the hold of its own burst, and only the pop of the newest start item ends it otherwise.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       start_held <= 1'b0;
@@ -63,7 +64,7 @@ module top_trigger_align (
       start_held <= 1'b0;
     end else if (settings_taken) begin
       start_held <= 1'b1;
-    end else if (pop[0] && head_valid[0] && head_start[0]) begin
+    end else if (pop[0] && head_valid[0] && head_start[0] && head_newest[0]) begin
       start_held <= 1'b0;
     end
   end
@@ -88,6 +89,7 @@ module top_trigger_align (
   // START TAG CHECK
   // The SOT tags of every pair of lanes are subtracted as they come.
   logic [3:0]         showing;
+  logic               stale;             // an older start leaves, so the wait restarts
   logic [3:0]         showing_before;
   logic               all_showing;
   logic [11:0]        window;
@@ -97,7 +99,8 @@ module top_trigger_align (
   logic [3:0]         same_burst;
   logic               checked;
 
-  assign showing = wanted & head_valid & head_start;
+  assign showing = wanted & head_valid & head_start & head_newest;
+  assign stale = |(wanted & head_valid & head_start & ~head_newest);
   assign all_showing = (showing == wanted);
 
   // Both settings are registered, as they change only between bursts.
@@ -197,7 +200,7 @@ module top_trigger_align (
       burst_protocol <= 1'b0;
       burst_id <= '0;
     end else if (!running) begin
-      if (showing == 4'd0 || discard) begin
+      if (showing == 4'd0 || discard || stale) begin
         wait_timer <= '0;
       end else if (wait_timer != 9'h1FF) begin
         wait_timer <= wait_timer + 9'd1;
@@ -232,7 +235,7 @@ module top_trigger_align (
   always_comb begin
     pop = head_valid & ~(running ? burst_lanes : wanted);
     if (!running) begin
-      pop = pop | (wanted & head_valid & ~head_start);
+      pop = pop | (wanted & head_valid & ~(head_start & head_newest));
       if (discard) begin
         pop = pop | same_burst;
       end
diff --git a/rtl/top_trigger_lane.sv b/rtl/top_trigger_lane.sv
index f068767..1b242df 100644
--- a/rtl/top_trigger_lane.sv
+++ b/rtl/top_trigger_lane.sv
@@ -12,6 +12,7 @@ module top_trigger_lane #(
   output logic [7:0]           head_byte,
   output logic [TAG_WIDTH-1:0] head_tag,
   output logic [23:0]          start_tag,      // tag of the last SOT word taken
+  output logic                 head_newest,    // the head's start item is that SOT word's
   output logic                 start_refused,  // the first item of a burst found no room
   output logic                 lost,           // dropping the rest of a burst after an overflow
   input  logic                 pop
@@ -183,6 +184,32 @@ module top_trigger_lane #(
     end
   end
 
+  // NEWEST START ITEM
+  // A start item at the head is checked with start_tag only when no later SOT word came behind it. The entry of
+  // the last start item taken is kept, and a refused start item leaves none, so every older start is stale.
+  logic [3:0] newest_pointer;
+  logic       newest_known;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      newest_known <= 1'b0;
+    end else if (start_refused) begin
+      newest_known <= 1'b0;
+    end else if (accept && first_flag && item_count != 3'd0) begin
+      newest_known <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (accept && first_flag && item_count != 3'd0) begin
+      newest_pointer <= write_pointer;
+    end
+  end
+
+  // The later SOT word's tag is taken a cycle after it arrives, and the start item is in the queue, or waiting
+  // for its first byte, two cycles later, before the check can read the new tag.
+  assign head_newest = newest_known & (read_pointer == newest_pointer) & !start_waiting;
+
   assign head_byte = entry_byte[read_pointer];
   assign head_tag = entry_tag[read_pointer];
 
