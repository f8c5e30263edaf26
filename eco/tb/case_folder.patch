--- a/tb/moraine_dpp_tb.sv
+++ b/tb/moraine_dpp_tb.sv
@@ -222,10 +222,10 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    $readmemh({"tests/cases/", test_name, ".commands.hex"}, command_words);
-    $readmemh({"tests/cases/", test_name, ".pulses.hex"}, pulse_words);
-    $readmemh({"tests/cases/", test_name, ".expected.hex"}, expected_words);
-    $readmemh("tests/cases/pulse_shapes.hex", shape_words);
+    $readmemh({"build/eco/source/tests/cases/", test_name, ".commands.hex"}, command_words);
+    $readmemh({"build/eco/source/tests/cases/", test_name, ".pulses.hex"}, pulse_words);
+    $readmemh({"build/eco/source/tests/cases/", test_name, ".expected.hex"}, expected_words);
+    $readmemh("build/eco/source/tests/cases/pulse_shapes.hex", shape_words);
     if (command_words[0][63:48] != 16'h4D44 || pulse_words[0][63:48] != 16'h5055 ||
         expected_words[0][63:48] != 16'hE5E5) begin
       $display("ERROR: case files for test %s are missing or damaged", test_name);
