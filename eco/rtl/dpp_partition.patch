--- a/rtl/dpp_partition.sv
+++ b/rtl/dpp_partition.sv
@@ -89,6 +89,7 @@
 
   // traces
   logic [CHANNELS-1:0]    trace_ready;
+  logic [7*CHANNELS-1:0]  held_words;
   logic [CHANNELS-1:0]    trace_complete;
   logic [CHANNELS-1:0]    trace_read_last;
   logic [CHANNELS-1:0]    trace_start;
@@ -323,6 +324,7 @@
       .ready(trace_ready[c]),
       .complete(trace_complete[c]),
       .read_last(trace_read_last[c]),
+      .held_words(held_words[7*c +: 7]),
       .trigger_time(trigger_time[48*c +: 48]),
       .write_enable,
       .write_address,
@@ -373,7 +375,7 @@
     .fraction_valid,
     .fraction_channel,
     .fraction,
-    .trace_words,
+    .trace_words(held_words),
     .trace_complete,
     .trace_read_last,
     .trigger_time,
