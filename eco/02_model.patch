Reference model of release 1.1: the interpolator's points from the delay in
force for each sample, and a pending steering trial decided when steering is
off.

diff --git a/model/combiner_equalizer_model.py b/model/combiner_equalizer_model.py
index 119a2b6..4e6c451 100644
--- a/model/combiner_equalizer_model.py
+++ b/model/combiner_equalizer_model.py
@@ -98,12 +98,24 @@ class Settings:
 # --------------------------------------------------------------------------
 
 def bulk_delay(history, n, delay):
+    # a position more than MAX_DELAY back has been overwritten in the ring
     index = n - delay
-    if index < 0:
+    if index < 0 or delay > MAX_DELAY:
         return ZERO
     return history[index]
 
 
+def farrow_points(history, n, delay, change, previous):
+    """Points p0 .. p3 of sample n under bulk delay `delay`, `change` samples above the last one."""
+    if change == 0:
+        return [bulk_delay(history, n, delay)] + previous[:3]
+    if change == 1:
+        return list(previous)
+
+    # a fall of one, or a jump, takes two new samples
+    return [bulk_delay(history, n, delay), bulk_delay(history, n, delay + 1)] + previous[:2]
+
+
 def farrow_part(p_minus1, p0, p1, p2, frac):
     a3 = check_signed(-p_minus1 + 3 * p0 - 3 * p1 + p2, 16, "a3")
     a2 = check_signed(3 * p_minus1 - 6 * p0 + 3 * p1, 16, "a2")
@@ -118,7 +130,7 @@ def farrow_part(p_minus1, p0, p1, p2, frac):
 
 
 def fractional_delay(points, frac):
-    # points holds vd[n], vd[n-1], vd[n-2], vd[n-3]
+    # points holds p0 .. p3, d[n - Dd] to d[n - Dd - 3] outside a jump
     return tuple(farrow_part(points[0][part], points[1][part], points[2][part], points[3][part], frac)
                  for part in (0, 1))
 
@@ -260,8 +272,13 @@ class SteeringController:
 
     def window_end(self, value, total, settings):
         if not settings.steer_en:
+            if not self.have_ref:
+                return "off"
+
+            # a trial still pending is decided, and no move follows
+            kept = self.decide(value, total)
             self.have_ref = False
-            return "off"
+            return "off keep" if kept else "off revert"
 
         if not self.have_ref:
             self.dispersion_ref = value
@@ -270,18 +287,23 @@ class SteeringController:
             self.move(settings)
             return "reference"
 
+        if self.decide(value, total):
+            self.move(settings)
+            return "keep"
+        return "revert"
+
+    def decide(self, value, total):
         if value * self.total_ref < self.dispersion_ref * total:
             self.dispersion_ref = value
             self.total_ref = total
-            self.move(settings)
-            return "keep"
+            return True
 
         # the restored weight is measured again by the next window
         self.amplitude = self.saved_amplitude
         self.phase = self.saved_phase
         self.move_index = (self.move_index + 1) % 4
         self.have_ref = False
-        return "revert"
+        return False
 
 
 @dataclass
@@ -383,7 +405,8 @@ class CombinerEqualizerModel:
         self.main_samples = []
         self.diversity_samples = []
         self.settings = []
-        self.diversity_delayed = [ZERO, ZERO, ZERO]
+        self.farrow_points = [ZERO] * 4
+        self.previous_delay_div = 0
         self.main_delayed_previous = ZERO
         self.combined = []
 
@@ -433,11 +456,13 @@ class CombinerEqualizerModel:
     # alignment
     def align(self, n, settings):
         main_delayed = bulk_delay(self.main_samples, n, settings.delay_main)
-        diversity_delayed = bulk_delay(self.diversity_samples, n, settings.delay_div)
 
-        points = [diversity_delayed] + self.diversity_delayed
+        # every point follows the bulk delay of sample n
+        change = settings.delay_div - self.previous_delay_div
+        points = farrow_points(self.diversity_samples, n, settings.delay_div, change, self.farrow_points)
         aligned_diversity = fractional_delay(points, settings.frac)
-        self.diversity_delayed = points[:3]
+        self.farrow_points = points
+        self.previous_delay_div = settings.delay_div
 
         aligned_main = self.main_delayed_previous
         self.main_delayed_previous = main_delayed
