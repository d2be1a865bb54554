diff -ruN a/tb/rxbf_tile_tb.sv b/tb/rxbf_tile_tb.sv
--- a/tb/rxbf_tile_tb.sv
+++ b/tb/rxbf_tile_tb.sv
@@ -143,7 +143,7 @@
     errors = 0;
     case_ready = 0;
     test_name = "";
-    cases_root = "tests/cases";
+    cases_root = "build/eco/cases";
     void'($value$plusargs("cases=%s", cases_root));
     if (!$value$plusargs("test=%s", test_name)) begin
       report("no +test=NAME given");
diff -ruN a/tb/rxbf_top_tb.sv b/tb/rxbf_top_tb.sv
--- a/tb/rxbf_top_tb.sv
+++ b/tb/rxbf_top_tb.sv
@@ -158,7 +158,7 @@
     errors = 0;
     case_ready = 0;
     test_name = "";
-    cases_root = "tests/cases";
+    cases_root = "build/eco/cases";
     void'($value$plusargs("cases=%s", cases_root));
     if (!$value$plusargs("test=%s", test_name)) begin
       report("no +test=NAME given");
