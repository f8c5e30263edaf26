--- a/tb/moraine_dpp_tb.sv
+++ b/tb/moraine_dpp_tb.sv
@@ -12,7 +12,7 @@
   localparam int MAX_PULSES = 1 << 15;
   localparam int MAX_EXPECTED = 1 << 19;
   localparam int MAX_ALTERNATIVES = 128;
-  localparam int MAX_SECTIONS = 8;
+  localparam int MAX_SECTIONS = 16;
   localparam int MAX_ERRORS = 10;
   localparam longint CLOCK_HZ = 130_000_000;
 
