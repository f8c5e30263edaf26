--- a/rtl/trace_buffer.sv
+++ b/rtl/trace_buffer.sv
@@ -6,7 +6,9 @@
 // three-word slots above the buffer, where the event record reads it later. The event builder reads
 // the trace out one sample per request, and writing resumes after the last read. The first sample
 // that may trigger again is the one after P + 4 fresh samples, which leaves four to spare beyond
-// its P pre-trigger samples.
+// its P pre-trigger samples. The count goes on while armed, and a channel is ready only while it
+// covers P + 4, so that a larger P set while armed waits for enough fresh samples. The trace length is
+// held from the decision, so that a TRACE_LENGTH write does not reach a trace already captured.
 module trace_buffer (
   input  logic        clk,
   // verilator lint_off SYNCASYNCNET
@@ -28,6 +30,7 @@
   output logic        ready,
   output logic        complete,
   output logic        read_last,
+  output logic [6:0]  held_words,
   output logic [47:0] trigger_time,
   output logic        write_enable,
   output logic [8:0]  write_address,
@@ -60,9 +63,9 @@
   logic [8:0] start_address;
   logic [8:0] next_read;
 
-  assign trace_length = {trace_words, 2'b00};
+  assign trace_length = {held_words, 2'b00};
 
-  assign ready = (state == ARMED);
+  assign ready = (state == ARMED) && (count >= pretrigger + 9'd7);
   assign complete = (state == FROZEN);
 
   // The write of the trigger decision's own cycle is already the first sample after the
@@ -129,7 +132,11 @@
           end
         end
 
+        // Fresh samples go on counting while armed, up to 511, which covers every P.
         ARMED: begin
+          if (count != 9'd511) begin
+            count <= count + 9'd1;
+          end
           if (accepted) begin
             slot <= event_slot;
             time_left <= 2'd3;
@@ -183,6 +190,13 @@
     end
   end
 
+  // trace length of the captured trace, taken with the decision like capture_length
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      held_words <= trace_words;
+    end
+  end
+
   triggers_only_when_ready: assert property (
     @(posedge clk) disable iff (!rst_n)
     accepted |-> state == ARMED);
