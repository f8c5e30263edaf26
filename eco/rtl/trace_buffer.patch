--- a/rtl/trace_buffer.sv
+++ b/rtl/trace_buffer.sv
@@ -6,7 +6,10 @@
 // three-word slots above the buffer, where the event record reads it later. The event builder reads
 // the trace out one sample per request, and writing resumes after the last read. The first sample
 // that may trigger again is the one after P + 4 fresh samples, which leaves four to spare beyond
-// its P pre-trigger samples.
+// its P pre-trigger samples. The count goes on while armed, and an armed channel is ready only
+// while it covers P + 4, so that a larger P set while armed waits for enough fresh samples. The
+// check is registered from P one cycle old, and the decision takes TL and P of that same cycle
+// with it, so that the trace always matches the check and no later TRACE_LENGTH write reaches it.
 module trace_buffer (
   input  logic        clk,
   // verilator lint_off SYNCASYNCNET
@@ -17,7 +20,7 @@
   input  logic        accepted,
   input  logic [47:0] decision_time,
   input  logic        event_slot,
-  input  logic [6:0]  trace_words,
+  input  logic [6:0]  capture_words,
   input  logic [8:0]  pretrigger,
   input  logic [8:0]  capture_length,
   input  logic        readout_start,
@@ -28,6 +31,7 @@
   output logic        ready,
   output logic        complete,
   output logic        read_last,
+  output logic [6:0]  held_words,
   output logic [47:0] trigger_time,
   output logic        write_enable,
   output logic [8:0]  write_address,
@@ -59,10 +63,12 @@
   logic [1:0] time_written;
   logic [8:0] start_address;
   logic [8:0] next_read;
+  logic       covered;
+  logic [8:0] capture_held;
 
-  assign trace_length = {trace_words, 2'b00};
+  assign trace_length = {held_words, 2'b00};
 
-  assign ready = (state == ARMED);
+  assign ready = (state == ARMED) && covered;
   assign complete = (state == FROZEN);
 
   // The write of the trigger decision's own cycle is already the first sample after the
@@ -72,7 +78,7 @@
     case (state)
       FILL,
       CAPTURE: sample_write = 1'b1;
-      ARMED: sample_write = !(accepted && (capture_length == 9'd0));
+      ARMED: sample_write = !(accepted && (capture_held == 9'd0));
       default: sample_write = 1'b0;
     endcase
   end
@@ -129,15 +135,19 @@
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
-            if (capture_length <= 9'd1) begin
+            if (capture_held <= 9'd1) begin
               state <= FROZEN;
             end else begin
               state <= CAPTURE;
-              count <= capture_length - 9'd1;
+              count <= capture_held - 9'd1;
             end
           end
         end
@@ -174,6 +184,25 @@
     end
   end
 
+  // In FILL and ARMED the count rises by one a cycle, so the next cycle's count covers P + 4 fresh
+  // samples when this one reaches P + 6.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      covered <= 1'b0;
+    end else begin
+      covered <= (count >= pretrigger + 9'd6);
+    end
+  end
+
+  // Trace settings of the decision. capture_length and capture_words follow the registers one
+  // cycle late, as covered does.
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      capture_held <= capture_length;
+      held_words <= capture_words;
+    end
+  end
+
   // trigger time stamp, for the trace header and the slot
   // It is taken with the decision, one cycle ahead of accepted, while the time stamp register still
   // holds the decided sample's time base when a time load follows it.
