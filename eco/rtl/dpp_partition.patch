--- a/rtl/dpp_partition.sv
+++ b/rtl/dpp_partition.sv
@@ -46,6 +46,7 @@
   logic [6:0]             trace_words;
   logic [8:0]             pretrigger;
   logic [8:0]             capture_length;
+  logic [6:0]             capture_words;
   logic [8:0]             baseline_select;
   logic [14*CHANNELS-1:0] offset;
   logic [16*CHANNELS-1:0] threshold;
@@ -89,6 +90,7 @@
 
   // traces
   logic [CHANNELS-1:0]    trace_ready;
+  logic [7*CHANNELS-1:0]  held_words;
   logic [CHANNELS-1:0]    trace_complete;
   logic [CHANNELS-1:0]    trace_read_last;
   logic [CHANNELS-1:0]    trace_start;
@@ -201,6 +203,7 @@
     .trace_words,
     .pretrigger,
     .capture_length,
+    .capture_words,
     .baseline_select,
     .offset,
     .threshold,
@@ -312,7 +315,7 @@
       .accepted(accepted[c]),
       .decision_time,
       .event_slot(event_slot[c]),
-      .trace_words,
+      .capture_words,
       .pretrigger,
       .capture_length,
       .readout_start(trace_start[c]),
@@ -323,6 +326,7 @@
       .ready(trace_ready[c]),
       .complete(trace_complete[c]),
       .read_last(trace_read_last[c]),
+      .held_words(held_words[7*c +: 7]),
       .trigger_time(trigger_time[48*c +: 48]),
       .write_enable,
       .write_address,
@@ -373,7 +377,7 @@
     .fraction_valid,
     .fraction_channel,
     .fraction,
-    .trace_words,
+    .trace_words(held_words),
     .trace_complete,
     .trace_read_last,
     .trigger_time,
