--- a/model/moraine_model.py
+++ b/model/moraine_model.py
@@ -341,6 +341,7 @@
         self.running_s = 0
         self.s_by_step = {}
         self.awaiting_energy = []
+        self.rearm_pretrigger = self.settings.pretrigger
 
     # Filter restart
 
@@ -401,6 +402,7 @@
                 self.clears.append(edge)
                 self.disturbances.append(edge)
                 self.rearm_edge = edge + self.settings.pretrigger + 4
+                self.rearm_pretrigger = self.settings.pretrigger
                 writes = self.deferred + writes
                 self.deferred = []
             for write in writes:
@@ -470,6 +472,12 @@
         enabled = (self.part["CHANNEL_ENABLE"] >> self.local) & 1
         armed = (not veto and edge >= self.window_end and len(self.pending) < 2
                  and timeline.time_known[edge])
+        # The fresh samples must cover the P in use, also a P written after the channel re-armed,
+        # so a change of P moves the re-arm by the same number of samples.
+        if s.pretrigger != self.rearm_pretrigger:
+            self.rearm_edge += s.pretrigger - self.rearm_pretrigger
+            self.rearm_low += s.pretrigger - self.rearm_pretrigger
+            self.rearm_pretrigger = s.pretrigger
         trace_ready = edge >= self.rearm_edge
         if crossing and armed and enabled and not trace_ready and self.fork_slack is not None \
                 and edge >= self.rearm_low:
@@ -561,6 +569,7 @@
         # The trace completes TL - P samples after the trigger, its readout needs at least TL
         # reads, and P + 4 fresh samples follow, of which the decision sees four ahead.
         earliest = edge + 2 * s.trace_length
+        self.rearm_pretrigger = s.pretrigger
         self.rearm_low = earliest + REARM_EARLY
         if self.fork_slack is not None:
             self.rearm_edge = earliest + self.fork_slack
