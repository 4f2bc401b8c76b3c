# Release 1.7: the new ID, HOLD cases and sweeps in review_cases, checked
# against the model's stops of both paths
--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -44,7 +44,7 @@
 SPECTRUM_WINDOW = 0x4000
 AVERAGE_WINDOW  = 0x8000
 
-ID_VALUE = 0x53514D02
+ID_VALUE = 0x53514D03
 
 # Unmapped offsets at both ends of the gap above the registers
 UNMAPPED_LOW  = 0x0048
@@ -102,6 +102,7 @@
 OP_ALARM_WRITE = 0x26
 OP_LOG_RACE    = 0x27
 OP_LOG_TRAIN   = 0x28
+OP_HOLD_PAIR   = 0x29
 OP_RESET       = 0x30
 OP_FLIGHT      = 0x31
 OP_SWEEP       = 0x32
@@ -135,6 +136,9 @@
 # Flag of OP_TRACE: ENABLE and HOLD stay set, else ENABLE was cleared
 TRACE_HELD = 0x01
 
+# Flag of OP_HOLD_PAIR: last trial of a sweep
+PAIR_LAST = 0x01
+
 # Kinds of OP_PAIR
 PAIR_SAME_CYCLE   = 0
 PAIR_READ_FIRST   = 1
@@ -500,7 +504,8 @@
 # =============================================================================
 
 class Monitor:
-    def __init__(self, script, m0, snaps, epochs, masks, spectra=0, taps=0, code_b=False, length=0):
+    def __init__(self, script, m0, snaps, epochs, masks, spectra=0, taps=0, code_b=False, length=0,
+                 short_first=False):
         self.script = script
         self.m0 = m0
         self.snaps = snaps or 1
@@ -514,7 +519,8 @@
         self.spectra = model.spectrum_intervals(samples, m0, self.snaps, spectra, twiddles) if spectra else []
         self.spectrum_results = [model.spectrum_check(p, masks) for p in self.spectra]
         chips = chips_b if code_b else chips_a
-        self.taps = model.tap_intervals(samples, chips, strobes, m0, self.epochs, n_taps, taps) if taps else []
+        self.taps = (model.tap_intervals(samples, chips, strobes, m0, self.epochs, n_taps, taps, short_first)
+                     if taps else [])
         self.tap_results = [model.tap_check(t["avg_i"], t["avg_q"], masks, n_taps) for t in self.taps]
 
     def snapshot(self, n):
@@ -613,7 +619,8 @@
             sample += 25
         raise ValueError(f"{self.script.name}: no HOLD point after {earliest}")
 
-    def held(self, spectrum, tap, bins=True, sets=2, ctrl=ENABLE | HOLD, note="held results"):
+    def held(self, spectrum, tap, bins=True, sets=2, ctrl=ENABLE | HOLD, ctrl_mask=0xFFFFFFFF,
+             note="held results"):
         """Waits for HELD and compares the results of the held intervals with the model."""
         script = self.script
         script.poll(STATUS, HELD, HELD, 30000, note=note)
@@ -624,7 +631,7 @@
         status |= ALARM if spec_fail or tap_fail else 0
         script.read(STATUS, status)
         script.alarm(int(spec_fail or tap_fail))
-        script.read(CTRL, ctrl)
+        script.read(CTRL, ctrl, ctrl_mask)
         script.read(SPEC_COUNT, spectrum + 1)
         script.read(TAP_COUNT, tap + 1)
         script.read(SPEC_RESULT, self.spectrum_word(spectrum))
@@ -1536,7 +1543,7 @@
 
 
 def run_review(tables, n_taps, masks):
-    script = Script("review_cases", tables, n_taps, 200000)
+    script = Script("review_cases", tables, n_taps, 1500000)
     script.power_on()
     script.identify()
     script.load_twiddles()
@@ -1571,6 +1578,8 @@
     script.alarm(0)
     script.poll(TAP_COUNT, 1, 0xFFFF, 20000, note="monitoring again")
     leading_peak(script, tables, n_taps, masks)
+    hold_cases(script, tables, masks)
+    hold_sweeps(script, tables)
     script.end()
     return script
 
@@ -1612,6 +1621,174 @@
     monitor.held(0, 0, sets=1, note="held interval with its peak at tap 0")
 
 
+# =============================================================================
+# HOLD cases of release 1.7
+# =============================================================================
+
+HOLD_M0 = 1000
+
+
+def capture_boundaries(m0, count):
+    """Port sample at which the capture writes the last sample of each spectrum interval, SNAPS 1."""
+    return [(m0 + model.SNAPSHOT_PERIOD * i + model.SNAPSHOT_LENGTH - 1, model.CAPTURE, i) for i in range(count)]
+
+
+def hold_section(script, tables, strobes, ctrl, note):
+    """A section of the clean code with its strobes placed by the script, enabled at the first."""
+    script.write(CTRL, 0)
+    script.poll(STATUS, 0, BUSY, 30000)
+    script.new_section(note=note)
+    script.play(0, tables.clean, phase=0, epochs=False)
+    for s in strobes:
+        script.strobe(s)
+    script.wait(strobes[0] - 400)
+    script.write(CTRL, ctrl, by=strobes[0], note=f"enable, m0 = {strobes[0]}")
+
+
+def hold_expect(monitor, writes, hold, spectra):
+    """Intervals at which the model stops each path; both paths must stop."""
+    boundaries = capture_boundaries(monitor.m0, spectra)
+    boundaries += [(monitor.close(j), model.CORRELATOR, j) for j in range(len(monitor.taps))]
+    stops = model.hold_stops(boundaries, writes, hold)
+    expect(None not in stops.values(), f"{monitor.script.name}: a path runs on in a HOLD case")
+    for sample, _ in writes:
+        nearest = min(abs(sample - b[0]) for b in boundaries)
+        expect(nearest >= MARGIN, f"{monitor.script.name}: HOLD write {nearest} samples from a boundary")
+    return stops[model.CAPTURE], stops[model.CORRELATOR]
+
+
+def hold_case(script, tables, masks, note, strobes, ctrl, writes, spectra, ctrl_mask=ENABLE | CODE_B, bins=False):
+    """One enabled period with HOLD writes at given samples, then the held intervals compared."""
+    hold_section(script, tables, strobes, ctrl, note)
+    m0 = strobes[0]
+    monitor = Monitor(script, m0, 1, 1, masks, spectra=spectra, taps=len(strobes) - 1)
+    spectrum, tap = hold_expect(monitor, [(m0 + d, v) for d, v in writes], bool(ctrl & HOLD), spectra)
+    for d, value in writes:
+        script.wait(m0 + d)
+        script.write(CTRL, ENABLE | (HOLD if value else 0))
+    monitor.held(spectrum, tap, bins=bins, sets=1, ctrl=ENABLE | HOLD, ctrl_mask=ctrl_mask, note=note)
+    return monitor, spectrum, tap
+
+
+def hold_cases(script, tables, masks):
+    """HOLD outcomes of release 1.7, every case ended by clearing ENABLE and restarting."""
+    script.write(CTRL, 0)
+    script.poll(STATUS, 0, BUSY, 20000)
+    script.write(SNAPS, 1)
+    script.write(EPOCHS, 1)
+    m0 = HOLD_M0
+    steps = [m0 + 3000 * k for k in range(7)]
+
+    # Cleared after both samples. Spectrum interval 0 is snapshot 0 in capture
+    # bank 0, and its bins are compared exactly.
+    monitor, spectrum, tap = hold_case(script, tables, masks, "HOLD cleared after both samples",
+                                       [m0, m0 + 3000, m0 + 5600], ENABLE | HOLD, [(3400, False)], 2, bins=True)
+    expect((spectrum, tap) == (0, 0), "review: HOLD cleared after both samples holds other intervals")
+
+    # Written again after HELD
+    script.write(CTRL, ENABLE, note="HOLD written again after HELD")
+    script.write(CTRL, ENABLE | HOLD)
+    script.write(CTRL, ENABLE)
+    monitor.held(spectrum, tap, bins=False, sets=1, ctrl=ENABLE, ctrl_mask=ENABLE | CODE_B,
+                 note="held results after the HOLD writes")
+    script.write(CTRL, 0, note="ENABLE cleared while held")
+    script.read(STATUS, SPEC_VALID | TAP_VALID, BUSY | HELD | SPEC_VALID | TAP_VALID)
+
+    # Cleared between the samples, capture first and correlator first
+    hold_case(script, tables, masks, "HOLD cleared between the samples, capture first",
+              [m0, m0 + 3000, m0 + 5600, m0 + 8200], ENABLE | HOLD, [(900, False)], 2)
+    hold_case(script, tables, masks, "HOLD cleared between the samples, correlator first",
+              steps, ENABLE, [(2400, True), (3400, False)], 3)
+
+    # Set and cleared again before either sample, then set to end
+    hold_section(script, tables, steps, ENABLE, "HOLD set and cleared before either sample")
+    monitor = Monitor(script, m0, 1, 1, masks, spectra=3, taps=len(steps) - 1)
+    writes = [(m0 + 900, True), (m0 + 1500, False), (m0 + 9400, True)]
+    spectrum, tap = hold_expect(monitor, writes, False, 3)
+    for at, value in writes[:2]:
+        script.wait(at)
+        script.write(CTRL, ENABLE | (HOLD if value else 0))
+    monitor.check_running(monitor.close(0) + TAP_LATE + 20, note="running on")
+    monitor.check_running(monitor.close(1) + TAP_LATE + 20)
+    script.wait(writes[2][0])
+    script.write(CTRL, ENABLE | HOLD)
+    monitor.held(spectrum, tap, bins=False, sets=1)
+
+    # Set after the capture's sample: the next spectrum interval is held
+    hold_case(script, tables, masks, "HOLD set after the capture's sample",
+              steps, ENABLE, [(900, True)], 3, ctrl_mask=0xFFFFFFFF)
+
+    # Cleared after both samples and ENABLE cleared before HELD, refused
+    # restart, then a restart that must run on past both earlier stops
+    restart = m0 + 30000
+    strobes = [m0, m0 + 3000] + [restart + 3000 * k for k in range(6)]
+    hold_section(script, tables, strobes, ENABLE | HOLD, "ENABLE cleared before HELD, then a restart")
+    first = Monitor(script, m0, 1, 1, masks, spectra=1, taps=1)
+    script.wait(m0 + 3400)
+    script.write(CTRL, ENABLE)
+    script.wait(m0 + 3800)
+    script.write(CTRL, 0, note="ENABLE cleared while the FFT runs")
+    script.write(CTRL, ENABLE, resp=SLVERR, note="enabling write refused while busy")
+    script.read(STATUS, BUSY, BUSY | HELD)
+    script.poll(STATUS, 0, BUSY, 20000)
+    status = SPEC_VALID | TAP_VALID
+    status |= SPEC_FAIL if first.spectrum_results[0]["fail"] else 0
+    status |= TAP_FAIL if first.tap_results[0]["fail"] else 0
+    status |= ALARM if status & (SPEC_FAIL | TAP_FAIL) else 0
+    script.read(STATUS, status)
+    script.read(SPEC_COUNT, 1)
+    script.read(TAP_COUNT, 1)
+    script.read(SPEC_RESULT, first.spectrum_word(0))
+    for addr, value in first.tap_registers(0):
+        script.read(addr, value)
+    script.wait(restart - 400)
+    script.write(CTRL, ENABLE, by=restart, note=f"restart, m0 = {restart}")
+    monitor = Monitor(script, restart, 1, 1, masks, spectra=2, taps=5)
+    writes = [(restart + 6400, True)]
+    spectrum, tap = hold_expect(monitor, writes, False, 2)
+    monitor.check_running(monitor.close(0) + TAP_LATE + 20, note="both paths run on after the restart")
+    script.wait(writes[0][0])
+    script.write(CTRL, ENABLE | HOLD)
+    monitor.held(spectrum, tap, bins=False, sets=1)
+    script.write(CTRL, 0)
+    script.poll(STATUS, 0, BUSY, 20000)
+
+
+# Offsets of the clearing write from the capture's last sample, and the
+# correlator's close one sample after it or one before
+HOLD_SWEEP = range(0, 25)
+HOLD_SWEEP_CLOSES = (512, 510)
+
+
+def hold_sweeps(script, tables):
+    """HOLD cleared in every clk cycle around two samples one clk cycle apart.
+
+    The write lands before both samples, and both paths run on to the next
+    HOLD, or after one of them, and both stop there. Nothing else is allowed.
+    """
+    m0 = HOLD_M0
+    for close in HOLD_SWEEP_CLOSES:
+        strobes = [m0, m0 + close, m0 + 3100]
+        boundaries = capture_boundaries(m0, 2) + [(strobes[1], model.CORRELATOR, 0),
+                                                   (strobes[2], model.CORRELATOR, 1)]
+        late = model.hold_stops(boundaries, [(m0 + 700, False), (m0 + 1000, True)], True)
+        early = model.hold_stops(boundaries, [(m0 + 300, False), (m0 + 1000, True)], True)
+        pairs = [(late[model.CAPTURE] + 1) << 16 | (late[model.CORRELATOR] + 1),
+                 (early[model.CAPTURE] + 1) << 16 | (early[model.CORRELATOR] + 1)]
+        expect(pairs == [0x10001, 0x20002], "review: unexpected HOLD sweep outcomes")
+        for index, offset in enumerate(HOLD_SWEEP):
+            order = "capture first" if close > model.SNAPSHOT_LENGTH - 1 else "correlator first"
+            note = f"HOLD cleared {offset} clk from the capture's sample, {order}"
+            hold_section(script, tables, strobes, ENABLE | HOLD, note)
+            script.wait(m0 + model.SNAPSHOT_LENGTH - 1 + offset)
+            script.write(CTRL, ENABLE)
+            script.wait(m0 + 1000)
+            script.write(CTRL, ENABLE | HOLD)
+            last = PAIR_LAST if index == len(HOLD_SWEEP) - 1 else 0
+            script.op(OP_HOLD_PAIR, flags=last, data=pairs[0], mask=pairs[1], arg=40000)
+            script.cursor += 40000
+
+
 SATURATION_SNAPS = 18
 
 
