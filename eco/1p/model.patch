# Release 1.7: model of HOLD stopping both paths, and a first tap interval
# shorter than 2,400 samples after an enable
--- a/model/sqm_model.py
+++ b/model/sqm_model.py
@@ -230,8 +230,12 @@
     return addends
 
 
-def tap_intervals(samples, chips, epoch_indices, m0, epochs_per_interval, n_taps, count):
-    """Averages of count tap intervals, every close accepted."""
+def tap_intervals(samples, chips, epoch_indices, m0, epochs_per_interval, n_taps, count, short_first=False):
+    """Averages of count tap intervals, every close accepted.
+
+    With short_first, interval 0 may be shorter than MIN_TAP_INTERVAL,
+    because no verdict is pending at the first close after an enable.
+    """
     centre = _centre(n_taps)
     epochs = _field(epochs_per_interval, "EPOCHS")
     position = bisect.bisect_left(epoch_indices, m0)
@@ -251,7 +255,7 @@
 
         # A shorter interval can see its close refused while the previous
         # verdict is pending, and the model cannot time that.
-        if end - start < MIN_TAP_INTERVAL:
+        if end - start < MIN_TAP_INTERVAL and not (short_first and interval == 0):
             raise ValueError(f"tap interval {interval} is {end - start} samples, under {MIN_TAP_INTERVAL}")
         if end > len(samples):
             raise IndexError(f"tap interval {interval} runs past the samples")
@@ -430,6 +434,71 @@
 
 
 # =============================================================================
+# HOLD and the stop of both paths
+# =============================================================================
+
+CAPTURE    = "capture"
+CORRELATOR = "correlator"
+
+
+class HoldControl:
+    """CTRL.HOLD and the stop of the capture and the correlator, release 1.7.
+
+    Each path samples HOLD at its own boundary and stops there when HOLD is
+    set or the other path has already stopped. Once a path has stopped,
+    writes of HOLD change nothing until ENABLE is cleared.
+    """
+
+    def __init__(self, hold=False):
+        self.enable(hold)
+
+    def enable(self, hold):
+        """The enabling write sets HOLD and restarts both paths."""
+        self.hold = bool(hold)
+        self.stopped = {CAPTURE: None, CORRELATOR: None}
+
+    def write(self, hold):
+        if not any(v is not None for v in self.stopped.values()):
+            self.hold = bool(hold)
+
+    def boundary(self, path, interval):
+        """A path reaches the end of an interval; returns True when it stops there."""
+        if path not in self.stopped:
+            raise ValueError(f"no path {path}")
+        if self.stopped[path] is not None:
+            raise ValueError(f"{path} has stopped and reaches no boundary")
+        other = CORRELATOR if path == CAPTURE else CAPTURE
+        if self.hold or self.stopped[other] is not None:
+            self.stopped[path] = interval
+            return True
+        return False
+
+    def both_stopped(self):
+        return all(v is not None for v in self.stopped.values())
+
+
+def hold_stops(boundaries, writes, hold=False):
+    """Last interval of each path under HOLD, or None for a path that runs on.
+
+    boundaries holds (sample, path, interval) and writes (sample, hold). A
+    write and a boundary must not share a sample, because their order there
+    is not defined at the ports.
+    """
+    events = [(sample, 1, path, interval) for sample, path, interval in boundaries]
+    events += [(sample, 0, None, value) for sample, value in writes]
+    samples = [e[0] for e in events]
+    if len(samples) != len(set(samples)):
+        raise ValueError("a HOLD write and a boundary share a sample")
+    control = HoldControl(hold)
+    for sample, kind, path, value in sorted(events):
+        if kind == 0:
+            control.write(value)
+        elif control.stopped[path] is None:
+            control.boundary(path, value)
+    return dict(control.stopped)
+
+
+# =============================================================================
 # Error bounds
 # =============================================================================
 
--- a/model/test_sqm_model.py
+++ b/model/test_sqm_model.py
@@ -460,6 +460,66 @@
 
 
 # =============================================================================
+# HOLD
+# =============================================================================
+
+CAP = model.CAPTURE
+COR = model.CORRELATOR
+
+
+def test_hold_stops_both_paths_at_their_samples():
+    stops = model.hold_stops([(511, CAP, 0), (3000, COR, 0)], [], hold=True)
+    assert stops == {CAP: 0, COR: 0}
+
+
+def test_hold_cleared_after_both_samples_keeps_the_stops():
+    stops = model.hold_stops([(511, CAP, 0), (3000, COR, 0), (10751, CAP, 1)], [(3400, False)], hold=True)
+    assert stops == {CAP: 0, COR: 0}
+
+
+def test_hold_cleared_between_samples_stops_the_other_path():
+    capture_first = model.hold_stops([(511, CAP, 0), (3000, COR, 0), (5600, COR, 1)], [(900, False)], hold=True)
+    assert capture_first == {CAP: 0, COR: 0}
+    boundaries = [(511, CAP, 0), (2600, COR, 0), (5200, COR, 1), (10751, CAP, 1), (21011, CAP, 2)]
+    correlator_first = model.hold_stops(boundaries, [(2200, True), (3000, False)])
+    assert correlator_first == {CAP: 1, COR: 0}
+
+
+def test_hold_set_and_cleared_before_either_sample_stops_nothing():
+    boundaries = [(511, CAP, 0), (2600, COR, 0), (5200, COR, 1), (10751, CAP, 1)]
+    stops = model.hold_stops(boundaries, [(900, True), (1500, False)])
+    assert stops == {CAP: None, COR: None}
+
+
+def test_hold_set_after_the_capture_sample_holds_the_next_spectrum():
+    boundaries = [(511, CAP, 0), (2600, COR, 0), (5200, COR, 1), (10751, CAP, 1)]
+    assert model.hold_stops(boundaries, [(2200, True)]) == {CAP: 1, COR: 0}
+
+
+def test_hold_writes_after_a_stop_change_nothing():
+    control = model.HoldControl(hold=True)
+    assert control.boundary(CAP, 0)
+    control.write(False)
+    assert control.hold
+    assert control.boundary(COR, 4) and control.both_stopped()
+    control.enable(False)
+    assert not control.both_stopped() and not control.boundary(CAP, 0)
+    with pytest.raises(ValueError):
+        model.hold_stops([(511, CAP, 0)], [(511, False)])
+
+
+def test_short_first_tap_interval():
+    rng = random.Random(5)
+    samples, chips = clean_stream(rng, 6000, 100, 100)
+    with pytest.raises(ValueError):
+        model.tap_intervals(samples, chips, [100, 612, 3200], 100, 1, 32, 2)
+    intervals = model.tap_intervals(samples, chips, [100, 612, 3200], 100, 1, 32, 2, short_first=True)
+    assert [(t["start"], t["end"]) for t in intervals] == [(100, 612), (612, 3200)]
+    with pytest.raises(ValueError):
+        model.tap_intervals(samples, chips, [100, 612, 1000], 100, 1, 32, 2, short_first=True)
+
+
+# =============================================================================
 # Addresses and the command line
 # =============================================================================
 
