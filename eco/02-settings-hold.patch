Trigger path settings hold: ends when lane 0's queue refuses the start item of the held burst.

diff --git a/rtl/top_trigger.sv b/rtl/top_trigger.sv
index 13887fd..2466191 100644
--- a/rtl/top_trigger.sv
+++ b/rtl/top_trigger.sv
@@ -38,6 +38,7 @@ module top_trigger (
   logic [31:0] head_bytes;
   logic [23:0] head_tag;
   logic [95:0] start_tags;
+  logic        start_refused;
   logic [3:0]  lost;
   logic [3:0]  pop;
   logic [63:0] word_data [4];
@@ -48,37 +49,40 @@ module top_trigger (
   assign word_data[3] = word_data3;
 
   top_trigger_lane #(.TAG_WIDTH(24)) u_lane_bytes0 (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .word_valid (word_valid[0]),
-    .word_data  (word_data[0]),
-    .head_valid (head_valid[0]),
-    .head_start (head_start[0]),
-    .head_end   (head_end[0]),
-    .head_byte  (head_bytes[7:0]),
-    .head_tag   (head_tag),
-    .start_tag  (start_tags[23:0]),
-    .lost       (lost[0]),
-    .pop        (pop[0])
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .word_valid    (word_valid[0]),
+    .word_data     (word_data[0]),
+    .head_valid    (head_valid[0]),
+    .head_start    (head_start[0]),
+    .head_end      (head_end[0]),
+    .head_byte     (head_bytes[7:0]),
+    .head_tag      (head_tag),
+    .start_tag     (start_tags[23:0]),
+    .start_refused (start_refused),
+    .lost          (lost[0]),
+    .pop           (pop[0])
   );
 
   // Lanes 1 to 3 carry no per-byte tag: only lane 0 times a packet.
   for (genvar k = 1; k < 4; k++) begin : g_lane_bytes
     logic unused_tag;
+    logic unused_refused;
 
     top_trigger_lane #(.TAG_WIDTH(1)) u_lane_bytes (
-      .clk        (clk),
-      .rst_n      (rst_n),
-      .word_valid (word_valid[k]),
-      .word_data  (word_data[k]),
-      .head_valid (head_valid[k]),
-      .head_start (head_start[k]),
-      .head_end   (head_end[k]),
-      .head_byte  (head_bytes[8*k +: 8]),
-      .head_tag   (unused_tag),
-      .start_tag  (start_tags[24*k +: 24]),
-      .lost       (lost[k]),
-      .pop        (pop[k])
+      .clk           (clk),
+      .rst_n         (rst_n),
+      .word_valid    (word_valid[k]),
+      .word_data     (word_data[k]),
+      .head_valid    (head_valid[k]),
+      .head_start    (head_start[k]),
+      .head_end      (head_end[k]),
+      .head_byte     (head_bytes[8*k +: 8]),
+      .head_tag      (unused_tag),
+      .start_tag     (start_tags[24*k +: 24]),
+      .start_refused (unused_refused),
+      .lost          (lost[k]),
+      .pop           (pop[k])
     );
   end
 
@@ -103,6 +107,7 @@ module top_trigger (
     .head_bytes     (head_bytes),
     .head_tag       (head_tag),
     .start_tags     (start_tags),
+    .start_refused  (start_refused),
     .lost           (lost),
     .lane_ready     (lane_ready),
     .pop            (pop),
diff --git a/rtl/top_trigger_align.sv b/rtl/top_trigger_align.sv
index 406444c..1befb27 100644
--- a/rtl/top_trigger_align.sv
+++ b/rtl/top_trigger_align.sv
@@ -10,6 +10,7 @@ module top_trigger_align (
   input  logic [31:0] head_bytes,        // lane k in bits 8k+7:8k
   input  logic [23:0] head_tag,          // lane 0
   input  logic [95:0] start_tags,        // lane k in bits 24k+23:24k
+  input  logic        start_refused,     // lane 0's queue refused a start item
   input  logic [3:0]  lost,
   input  logic [3:0]  lane_ready,
   output logic [3:0]  pop,
@@ -52,9 +53,14 @@ module top_trigger_align (
     end
   end
 
+  // Lane 0's queue accepts or refuses a burst's start item in the cycle that the store writes its time word, or
+  // later when the SOT word held no whole byte, and always before the next burst's time word. A refusal therefore
+  // ends the hold of its own burst.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       start_held <= 1'b0;
+    end else if (start_refused) begin
+      start_held <= 1'b0;
     end else if (settings_taken) begin
       start_held <= 1'b1;
     end else if (pop[0] && head_valid[0] && head_start[0]) begin
diff --git a/rtl/top_trigger_lane.sv b/rtl/top_trigger_lane.sv
index 6759200..f068767 100644
--- a/rtl/top_trigger_lane.sv
+++ b/rtl/top_trigger_lane.sv
@@ -12,6 +12,7 @@ module top_trigger_lane #(
   output logic [7:0]           head_byte,
   output logic [TAG_WIDTH-1:0] head_tag,
   output logic [23:0]          start_tag,      // tag of the last SOT word taken
+  output logic                 start_refused,  // the first item of a burst found no room
   output logic                 lost,           // dropping the rest of a burst after an overflow
   input  logic                 pop
 );
@@ -86,6 +87,8 @@ module top_trigger_lane #(
     end
   end
 
+  assign start_refused = group_valid & first_flag & overflow;
+
   // The SOT tag is taken as the word arrives, so the deskew check has it two
   // cycles before the SOT byte reaches the head.
   always_ff @(posedge clk) begin
