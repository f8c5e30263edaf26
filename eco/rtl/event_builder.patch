--- a/rtl/event_builder.sv
+++ b/rtl/event_builder.sv
@@ -21,7 +21,7 @@
   input  logic [7:0]             fraction,
 
   // trace buffers
-  input  logic [6:0]             trace_words,
+  input  logic [7*CHANNELS-1:0]  trace_words,
   input  logic [CHANNELS-1:0]    trace_complete,
   input  logic [CHANNELS-1:0]    trace_read_last,
   input  logic [48*CHANNELS-1:0] trigger_time,
@@ -279,7 +279,7 @@
           end else if (trace_ready) begin
             state <= TRACE;
             channel <= trace_channel;
-            packet_words <= trace_words;
+            packet_words <= trace_words[7*trace_channel +: 7];
           end
         end
         default: begin
