--- a/rtl/partition_registers.sv
+++ b/rtl/partition_registers.sv
@@ -36,6 +36,7 @@
   output logic [6:0]             trace_words,
   output logic [8:0]             pretrigger,
   output logic [8:0]             capture_length,
+  output logic [6:0]             capture_words,
   output logic [8:0]             baseline_select,
   output logic [14*CHANNELS-1:0] offset,
   output logic [16*CHANNELS-1:0] threshold,
@@ -209,12 +210,15 @@
   assign pretrigger = (pretrigger_written > {trace_words, 2'b00} - 9'd4) ? {trace_words, 2'b00} - 9'd4 : pretrigger_written;
 
   // Samples a trace still takes after its decision, TL - P - 4, registered to keep the clamp
-  // off the trace write. It follows a TRACE_LENGTH or PRETRIGGER write one cycle late.
+  // off the trace write, and the trace length in words that goes with it. Both follow a
+  // TRACE_LENGTH or PRETRIGGER write one cycle late.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       capture_length <= 9'd188;
+      capture_words <= 7'd64;
     end else begin
       capture_length <= {trace_words, 2'b00} - pretrigger - 9'd4;
+      capture_words <= trace_words;
     end
   end
 
