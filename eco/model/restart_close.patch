--- a/model/moraine_model.py
+++ b/model/moraine_model.py
@@ -30,6 +30,9 @@
 SYNC_RESTART = (0, 4)
 FREEZE_ALIGN = (-2, 2)
 CLOSE_LATE = 16
+# A restart on sample q leaves an event its energy only if q is this many samples or more after the
+# last sample of step jt + h + 1; the exact sample depends on the channel.
+ENERGY_TAKEN = (5, 7)
 BIST_CUT = (20, 400)
 SYNC_DROPPED = 4
 REARM_EARLY = -2
@@ -314,9 +317,11 @@
         for edge in self.timeline.processing_start:
             self.restart_at[edge + self.variant.reset_start] = "reset"
         self.dropped = set()
+        self.sync_cuts = set()
         for edge in self.timeline.syncs:
             self.restart_at[edge + self.variant.sync_restart] = "sync"
             self.dropped.update(range(edge - SYNC_DROPPED, edge))
+            self.sync_cuts.add(edge - SYNC_DROPPED)
 
     def _reset_state(self):
         self.part = dict(PARTITION_DEFAULTS)
@@ -333,6 +338,7 @@
         self.rearm_edge = 0
         self.rearm_low = 0
         self.open_events = []
+        self.unsettled = []
         self.pending = []
         self.step_values = []
         self.step_index = None
@@ -358,12 +364,9 @@
         first_step = time // s.decimation
 
         # Pending events end here with what they have collected, and their slots free once the
-        # records are out.
-        for event in self.open_events:
-            if event.close >= edge:
-                event.invalid = True
-                event.close = edge - 1
-                event.release = self._release(edge)
+        # records are out. A time load has already ended them at its restart sample.
+        if reason != "reset":
+            self._end_events(edge, edge)
         self.open_events = []
         self.awaiting_energy = []
 
@@ -377,6 +380,16 @@
         self.window_end = edge + max(filled, 2 * s.length + s.gap)
         self.restarts.append((edge, self.window_end, reason))
 
+    def _end_events(self, cut, edge):
+        """Ends every event that is not settled by the restart sample cut."""
+        for event in self.unsettled:
+            if cut <= event.last or cut < event.taken:
+                event.invalid = True
+                if event.close >= edge:
+                    event.close = edge - 1
+                    event.release = self._release(edge)
+        self.unsettled = []
+
     # Main loop
 
     def run(self, start=0):
@@ -395,6 +408,9 @@
                 self.dead[edge] = previous_dead
                 self.disabled_dead[edge] = previous_disabled
                 continue
+            # The restart sample of a time load is the one just ahead of the dropped four.
+            if edge in self.sync_cuts:
+                self._end_events(edge - 1, edge)
             writes = self.writes_at.get(edge, [])
             if not self.running:
                 self.running = True
@@ -540,6 +556,11 @@
         event.fraction = 0 if fast == s.threshold else (256 * (fast - s.threshold)) // (fast - previous)
         close = edge + (event.step + s.rise + s.flat) * s.decimation + s.decimation - 1 - event.time
         event.close = close + CLOSE_LATE if self.variant.close_late else close - s.decimation
+        event.last = close
+        settle = edge + (event.step + (s.rise + s.flat) // 2 + 1) * s.decimation + s.decimation - 1 - event.time
+        event.taken = settle + ENERGY_TAKEN[1 if self.variant.close_late else 0]
+        self.unsettled = [other for other in self.unsettled if other.last >= edge or other.taken > edge]
+        self.unsettled.append(event)
         event.release = self._release(event.close)
         for other in self.open_events:
             other.pileup = True
