lock_frame after registers in revision 3: diff -ruN against the final revision 3's copy, applied after eco/ramp_done.patch by scripts/r3_apply.sh
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -40,11 +40,10 @@
       "+test=ring_reset",
       "+test=unmuted_table",
       "+test=ring_rate",
-      "+test=lock_frame",
       "+test=commit",
       "+test=overload",
       "+test=framing",
-      "+test=registers",
+      "+test=registers +then=lock_frame",
       "+test=crossfade",
       "+test=ramp_writes",
       "+test=ramp_status +then=ramp_done"
diff -ruN a/tb/hapuku_tb.sv b/tb/hapuku_tb.sv
--- a/tb/hapuku_tb.sv
+++ b/tb/hapuku_tb.sv
@@ -3021,8 +3021,18 @@
     endcase
 
     // a run that follows in the same simulation, from its own case folder
-    if ($value$plusargs("then=%s", next_test) && next_test != "ramp_done") begin
+    if ($value$plusargs("then=%s", next_test) && next_test != "ramp_done" && next_test != "lock_frame") begin
       fail($sformatf("test %s cannot follow another run", next_test));
+    end else if (next_test == "lock_frame") begin
+      test_name = next_test;
+      case_dir = {cases_root, test_name, "/"};
+      $readmemh({case_dir, "params.hex"}, params);
+      if (!$test$plusargs("watchdog_ns=")) begin
+        watchdog_end = $realtime + real'(param(P_WATCHDOG));
+      end
+      note($sformatf("test %s follows", test_name));
+      lock_frame_request = 1'b1;
+      wait (!lock_frame_request);
     end else if (next_test == "ramp_done") begin
       test_name = next_test;
       case_dir = {cases_root, test_name, "/"};
