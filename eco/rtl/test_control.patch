--- a/rtl/test_control.sv
+++ b/rtl/test_control.sv
@@ -25,6 +25,8 @@
   logic request_clk;
   logic acknowledge;
   logic acknowledge_tck;
+  logic acknowledge_seen;
+  logic [1:0] refusal_wait;
   logic starting;
   logic engines_done;
   logic done_all;
@@ -35,15 +37,29 @@
   assign test_mode = tap_test_mode;
 
   // Start request, tck side. A level with an acknowledge is used rather than a toggle:
-  // trst_n alone would flip a toggle back and start a run. A request that meets a
-  // pending acknowledge is dropped.
+  // trst_n alone would flip a toggle back and start a run. The request ends at a rising
+  // edge of the acknowledge, so that one still high from the core reset does not take a
+  // request made just after it. An acknowledge that stays high for four tck cycles
+  // refuses the request (core in reset, or a request pending at its release).
   always_ff @(posedge tck or negedge tck_rst_n) begin
     if (!tck_rst_n) begin
       request <= 1'b0;
-    end else if (acknowledge_tck) begin
-      request <= 1'b0;
-    end else if (tap_bist_start) begin
-      request <= 1'b1;
+      acknowledge_seen <= 1'b0;
+      refusal_wait <= '0;
+    end else begin
+      acknowledge_seen <= acknowledge_tck;
+      if (request && acknowledge_tck && (!acknowledge_seen || (refusal_wait == 2'd3))) begin
+        request <= 1'b0;
+      end else if (tap_bist_start) begin
+        request <= 1'b1;
+      end
+      if (request && acknowledge_tck) begin
+        if (refusal_wait != 2'd3) begin
+          refusal_wait <= refusal_wait + 2'd1;
+        end
+      end else begin
+        refusal_wait <= '0;
+      end
     end
   end
 
