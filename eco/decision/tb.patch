--- a/tb/yser_fld_tb.sv
+++ b/tb/yser_fld_tb.sv
@@ -174,7 +174,11 @@
   localparam int MAX_FB = 1024;
 
   // The changed chip reads its own cases, made by the model with the three-burst pilot filter.
+  // The decision-point runs read theirs, made with the fixed decision point.
   localparam string CASES = "tests/cases/eco_";
+  localparam string DECISION_CASES = "tests/cases/decision_";
+
+  string case_prefix = CASES;
 
   logic [31:0] meta_mem [0:7];
   logic [8:0]  smp_mem [0:MAX_SMP-1];
@@ -198,7 +202,7 @@
   task automatic load_case(input string name);
     string dir;
     int fd;
-    dir = {CASES, name, "/"};
+    dir = {case_prefix, name, "/"};
     fd = $fopen({dir, "meta.hex"}, "r");
     if (fd == 0) begin
       fail({"vectors missing: ", dir, "meta.hex"});
@@ -1413,12 +1417,12 @@
   task automatic load_moves(input string name);
     foreach (move_mem[i])
       move_mem[i] = '1;
-    $readmemh({CASES, name, "/reassign.hex"}, move_mem);
+    $readmemh({case_prefix, name, "/reassign.hex"}, move_mem);
     move_lines = 0;
     while (move_lines < MAX_MOVES && !move_mem[move_lines][63])
       move_lines++;
     if (move_lines == 0) begin
-      fail({"no mid-run writes in ", CASES, name, "/reassign.hex"});
+      fail({"no mid-run writes in ", case_prefix, name, "/reassign.hex"});
       finish_run();
     end
     note($sformatf("case %0s: %0d mid-run writes", name, move_lines));
@@ -1732,6 +1736,22 @@
         phase_fraction = 0.12;
         watchdog_us = 16000.0;
       end
+      "far": begin
+        phase_fraction = 0.57;
+        watchdog_us = 8000.0;
+      end
+      "lag_zero": begin
+        phase_fraction = 0.93;
+        watchdog_us = 8000.0;
+      end
+      "lag_max": begin
+        phase_fraction = 0.29;
+        watchdog_us = 8000.0;
+      end
+      "rejoin": begin
+        phase_fraction = 0.66;
+        watchdog_us = 12000.0;
+      end
       default: begin
         phase_fraction = 0.34;
         watchdog_us = 16000.0;
@@ -1761,6 +1781,14 @@
         test_workload("sinr");
         test_workload("rpc");
       end
+      "far", "lag_zero", "lag_max": begin
+        case_prefix = DECISION_CASES;
+        test_workload(test_name);
+      end
+      "rejoin": begin
+        case_prefix = DECISION_CASES;
+        test_moves("rejoin");
+      end
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
