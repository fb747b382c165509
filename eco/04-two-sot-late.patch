Directed case two_sot_queue: the next SOT word 249 to 269 cycles after the lone one.

diff --git a/tb/plover_cases_tb.sv b/tb/plover_cases_tb.sv
index a35e07b..334fd6d 100644
--- a/tb/plover_cases_tb.sv
+++ b/tb/plover_cases_tb.sv
@@ -1599,6 +1599,12 @@ module plover_cases_tb;
     write(TRACKER, {tracker_word(222.222, 8)});
     wait_cycles(40);
     two_bursts("short_timing", 6000.0, 10000.0, 10000.0, 20000.0, 1);
+
+    // Longer HS-zero puts the next SOT word 249 to 269 cycles after the lone one, up to the longest wait of 269
+    // cycles, so the lone start turns stale just before it would time out.
+    for (int zero = 40; zero <= 54; zero += 2) begin
+      two_bursts($sformatf("late_zero%0d", zero), 6000.0, 10000.0, 10000.0, zero * 1000.0, 1);
+    end
   endtask
 
   // SETTINGS HOLD WITH NO ROOM FOR LANE 0'S SOT BYTE
