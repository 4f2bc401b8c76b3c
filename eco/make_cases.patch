# Release 1.3: cases of the alarm mask and log, the new ID and the moved unmapped offsets
--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -36,13 +36,19 @@
 SNAP_CYCLES = 0x0034
 LATENCY     = 0x0038
 N_TAPS      = 0x003C
+ALARM_MASK  = 0x0040
+ALARM_LOG   = 0x0044
 
 TWIDDLE_WINDOW  = 0x1000
 MASK_WINDOW     = 0x2000
 SPECTRUM_WINDOW = 0x4000
 AVERAGE_WINDOW  = 0x8000
 
-ID_VALUE = 0x53514D01
+ID_VALUE = 0x53514D02
+
+# Unmapped offsets at both ends of the gap above the registers
+UNMAPPED_LOW  = 0x0048
+UNMAPPED_HIGH = 0x0FFC
 
 ENABLE = 1
 HOLD   = 2
@@ -57,13 +63,16 @@
 TAP_VALID  = 1 << 6
 SPEC_VALID = 1 << 7
 
+LOG_SPEC = model.ALARM_SPEC
+LOG_TAP  = model.ALARM_TAP
+
 OKAY   = 0
 SLVERR = 2
 
 RESET_VALUES = [(ID, ID_VALUE), (CTRL, 0), (STATUS, 0), (SNAPS, 1), (EPOCHS, 1),
                 (SPEC_COUNT, 0), (TAP_COUNT, 0), (SPEC_RESULT, 0), (TAP_SCALE, 0),
                 (PEAK_MAG, 0), (PEAK_PHASE, 0), (TAP_FAIL_LO, 0), (TAP_FAIL_HI, 0),
-                (SNAP_CYCLES, 0), (LATENCY, 0)]
+                (SNAP_CYCLES, 0), (LATENCY, 0), (ALARM_MASK, 0), (ALARM_LOG, 0)]
 
 # =============================================================================
 # Script operations, as decoded by tb/sqm_tb.sv
@@ -90,6 +99,9 @@
 OP_TRACE       = 0x23
 OP_ALARM_STAY  = 0x24
 OP_WATCH       = 0x25
+OP_ALARM_WRITE = 0x26
+OP_LOG_RACE    = 0x27
+OP_LOG_TRAIN   = 0x28
 OP_RESET       = 0x30
 OP_FLIGHT      = 0x31
 OP_SWEEP       = 0x32
@@ -229,6 +241,22 @@
     return words
 
 
+def leading_table(n_taps):
+    """100-sample code at one sample a chip, I leading its chips by C samples.
+
+    Tap 0 takes the chip C samples after its sample, so every addend of its
+    I average is +2,000 and that average is the largest by far.
+    """
+    centre = n_taps // 2
+    words = []
+    for m in range(100):
+        chip_a = SEQUENCE_A[m]
+        chip_b = SEQUENCE_B[m]
+        i = 2000 * (1 - 2 * SEQUENCE_A[(m + centre) % 100])
+        words.append(pack(i, 300 * (1 - 2 * chip_b), chip_a, chip_b, int(m == 0)))
+    return words
+
+
 def short_table():
     """100-sample code period with an epoch strobe on its first sample."""
     words = []
@@ -242,7 +270,7 @@
 class Tables:
     """Every table that the runs play, stored once."""
 
-    def __init__(self):
+    def __init__(self, n_taps):
         self.words = []
         self.names = []
         self.clean = self.add("clean code", code_table())
@@ -251,6 +279,7 @@
         self.short = self.add("100-sample code period", short_table())
         self.negative = self.add("-2048 with negating chips", [pack(-2048, -2048, 1, 1, 0)])
         self.tone = self.add("full-scale tone near bin 64", tone_table(733))
+        self.leading = self.add("100-sample code, I leading the chips by C", leading_table(n_taps))
 
     def add(self, name, words):
         entry = (len(self.words), len(words))
@@ -396,6 +425,20 @@
     def leave(self, note=""):
         self.op(OP_LEAVE, note=note)
 
+    def alarm_write(self, addr, data, before, after, resp=OKAY, note=""):
+        """Write during which alarm goes from before to after, changing at most once."""
+        self.op(OP_ALARM_WRITE, flags=resp, addr=addr, data=data, mask=before | after << 1, note=note)
+
+    def log_race(self, bits, limit, after, note=""):
+        """ALARM_LOG read back to back across a rise of alarm, each read judged by the port."""
+        self.cursor += limit
+        self.op(OP_LOG_RACE, addr=ALARM_LOG, data=bits, mask=limit, arg=after, note=note)
+
+    def log_train(self, bits, start, limit, end, last=False, note=""):
+        """ALARM_LOG cleared and read in turn, from start clk cycles after alarm rose until it has fallen."""
+        self.cursor = max(self.cursor, end)
+        self.op(OP_LOG_TRAIN, flags=int(last), addr=ALARM_LOG, data=bits, mask=start, arg=limit, note=note)
+
     def poll(self, addr, value, mask, timeout, note=""):
         self.cursor += timeout
         self.op(OP_POLL, addr=addr, data=value, mask=mask, arg=timeout, note=note)
@@ -457,14 +500,14 @@
 # =============================================================================
 
 class Monitor:
-    def __init__(self, script, m0, snaps, epochs, masks, spectra=0, taps=0, code_b=False):
+    def __init__(self, script, m0, snaps, epochs, masks, spectra=0, taps=0, code_b=False, length=0):
         self.script = script
         self.m0 = m0
         self.snaps = snaps or 1
         self.epochs = epochs or 1
         self.masks = masks
         n_taps = script.n_taps
-        length = m0 + model.SNAPSHOT_PERIOD * self.snaps * max(spectra, 1) + 40000
+        length = max(length, m0 + model.SNAPSHOT_PERIOD * self.snaps * max(spectra, 1) + 40000)
         length = max([length] + [s + 2000 for s in script.section.forced])
         samples, chips_a, chips_b, strobes = script.section.render(length)
         twiddles = model.twiddle_table()
@@ -748,7 +791,7 @@
 
 
 def run_alarm_tap(tables, n_taps, masks):
-    script = Script("alarm_tap", tables, n_taps, 150000)
+    script = Script("alarm_tap", tables, n_taps, 400000)
     script.power_on()
     script.identify()
     script.load_twiddles()
@@ -768,6 +811,8 @@
     expect(verdicts == [False, True, False, True], f"alarm_tap: tap verdicts {verdicts}")
     expect(not any(r["fail"] for r in monitor.spectrum_results), "alarm_tap: spectrum fails")
 
+    alarm = model.AlarmRegisters()
+    alarm.enable()
     monitor.check_running(monitor.close(0) + TAP_LATE + 20)
     for j in (1, 2):
         script.wait(monitor.close(j) - 200)
@@ -775,6 +820,13 @@
                   note=f"alarm after tap close {j}")
         script.cursor = monitor.close(j) + TAP_LATE
         monitor.check_running(monitor.close(j) + TAP_LATE + 20)
+        alarm.verdicts(tap=verdicts[j])
+        alarm.step()
+        if j == 1:
+            tap_mask_while_failing(script, alarm)
+        else:
+            script.read(ALARM_LOG, alarm.log, note="the log keeps the rise after the alarm fell")
+            log_clear(script, alarm, LOG_TAP)
     spectrum, tap, hold = monitor.hold_point(monitor.close(2) + 400)
     expect(tap == 3, f"alarm_tap: HOLD lands in tap interval {tap}")
     script.wait(hold)
@@ -784,20 +836,212 @@
     script.cursor = monitor.close(3) + TAP_LATE
     monitor.held(spectrum, tap, bins=False)
     script.op(OP_FIGURES, flags=1)
+    alarm.verdicts(tap=True)
+    alarm.step()
+
+    # The mask acts while held
+    script.read(ALARM_LOG, alarm.log, note="log and mask while held")
+    mask_write(script, alarm, LOG_TAP)
+    script.read(STATUS, HELD | TAP_FAIL, HELD | TAP_FAIL | ALARM | BUSY)
+    mask_write(script, alarm, 0)
+    script.read(ALARM_LOG, alarm.log)
 
     # Stopping keeps the alarm, and enabling clears it
     script.write(CTRL, 0, note="stop keeps the alarm")
     script.delay(200)
     script.alarm(1)
     script.read(STATUS, ALARM, ALARM)
+    mask_write(script, alarm, LOG_TAP, note="the mask acts while stopped")
+    mask_write(script, alarm, 0)
     script.write(CTRL, ENABLE, note="the enabling write clears the alarm before its response")
     script.alarm(0)
     script.read(STATUS, 0, ALARM | TAP_FAIL | SPEC_FAIL)
+    alarm.enable()
+    script.read(ALARM_LOG, alarm.log, note="the enabling write keeps the log")
     script.write(CTRL, 0)
+    alarm_tap_log(script, tables, local, alarm)
     script.end()
     return script
 
 
+def mask_write(script, alarm, value, note=""):
+    """ALARM_MASK write with the port's change predicted by the model."""
+    before = alarm.alarm
+    alarm.write_mask(value)
+    alarm.step()
+    script.alarm_write(ALARM_MASK, value, before, alarm.alarm, note=note)
+
+
+def log_clear(script, alarm, value, note=""):
+    """ALARM_LOG write of ones, and the log read back."""
+    script.write(ALARM_LOG, value, note=note)
+    alarm.step(clear=value)
+    script.read(ALARM_LOG, alarm.log)
+
+
+def tap_mask_while_failing(script, alarm):
+    """Each mask bit and the log while the tap verdict fails and monitoring runs."""
+    script.read(ALARM_LOG, alarm.log, note="the rise set the tap bit of the log")
+    log_clear(script, alarm, LOG_TAP, note="clearing while the alarm stands on the tap verdict")
+    mask_write(script, alarm, LOG_SPEC, note="the spectrum bit leaves a tap alarm")
+    mask_write(script, alarm, LOG_SPEC | LOG_TAP, note="the tap bit takes the alarm down")
+    script.read(STATUS, TAP_FAIL, SPEC_FAIL | TAP_FAIL | ALARM, note="the verdict stays raw")
+    log_clear(script, alarm, 0xFFFFFFFC, note="unlisted bits clear nothing")
+    log_clear(script, alarm, LOG_TAP, note="cleared once the alarm no longer stands on it")
+    mask_write(script, alarm, 0, note="unmasked, the failing verdict raises the alarm again")
+    script.read(ALARM_LOG, alarm.log)
+    script.read(ALARM_MASK, alarm.mask)
+
+
+def alarm_tap_log(script, tables, local, alarm):
+    """A masked failing verdict, the log around a verdict's rise, a refused enable, aresetn and capture mode."""
+    script.poll(STATUS, 0, BUSY, 15000)
+
+    # The tap verdict fails while its bit is masked
+    mask_write(script, alarm, LOG_TAP, note="tap bit masked while idle")
+    log_clear(script, alarm, LOG_TAP)
+    script.new_section(note="distorted code with the tap bit masked")
+    script.play(0, tables.distorted)
+    m0 = script.enable(ENABLE, 100, 30000)
+    alarm.enable()
+    monitor = Monitor(script, m0, 1, 2, local, spectra=0, taps=1)
+    expect(monitor.tap_results[0]["fail"], "alarm_tap: the distorted code passes")
+    script.op(OP_WATCH, flags=1, data=0, note="alarm low while the failing verdict is masked")
+    script.wait(monitor.close(0) + TAP_LATE + 20)
+    alarm.verdicts(tap=True)
+    alarm.step()
+    script.read(STATUS, BUSY | TAP_VALID | TAP_FAIL, BUSY | TAP_VALID | TAP_FAIL | SPEC_FAIL | ALARM)
+    script.read(ALARM_LOG, alarm.log, note="a masked verdict sets no log bit")
+    script.op(OP_WATCH, flags=0)
+    mask_write(script, alarm, 0, note="unmasked while the tap verdict fails")
+    script.read(ALARM_LOG, alarm.log)
+    mask_write(script, alarm, LOG_TAP)
+    log_clear(script, alarm, LOG_TAP)
+    mask_write(script, alarm, 0)
+
+    # The log read back to back across the rise of a tap verdict
+    script.write(CTRL, 0)
+    script.poll(STATUS, 0, BUSY, 20000)
+    script.write(CTRL, ENABLE, note="restart with the log set")
+    alarm.enable()
+    script.alarm(0)
+    script.read(ALARM_LOG, alarm.log, note="the enabling write keeps the log")
+    log_clear(script, alarm, LOG_TAP)
+    script.log_race(LOG_TAP, 20000, 8, note="log reads across the rise of the alarm")
+    alarm.verdicts(tap=True)
+    alarm.step()
+    script.read(ALARM_LOG, alarm.log)
+
+    # A refused enabling write changes neither the mask nor the log
+    mask_write(script, alarm, LOG_TAP, note="masked, so that nothing sets the log")
+    script.op(OP_WATCH, flags=1, data=0, note="alarm low through the refused and the accepted enable")
+    script.op(OP_CLOSE_SET1, mask=20000, arg=0, note="stop while the tap job of set 1 runs")
+    script.write(CTRL, 0)
+    script.write(CTRL, ENABLE, resp=SLVERR, note="enabling write refused while busy")
+    script.read(STATUS, BUSY | TAP_FAIL, BUSY | TAP_FAIL | ALARM)
+    script.read(CTRL, 0)
+    script.read(ALARM_LOG, alarm.log, note="log and mask kept by the refused write")
+    script.read(ALARM_MASK, alarm.mask)
+    script.poll(STATUS, 0, BUSY, 20000)
+    script.write(CTRL, ENABLE)
+    alarm.enable()
+    script.read(ALARM_LOG, alarm.log, note="log and mask kept by the accepted write")
+    script.read(ALARM_MASK, alarm.mask)
+
+    # aresetn alone while monitoring
+    script.op(OP_RESET, flags=RESET_AXI | ACCESS_READ, addr=ALARM_LOG, data=alarm.log, mask=4,
+              note="aresetn alone keeps the log, read in its first cycle after")
+    script.read(ALARM_MASK, alarm.mask)
+    script.op(OP_WATCH, flags=0)
+    script.write(CTRL, 0)
+    script.poll(STATUS, 0, BUSY, 20000)
+
+    log_clear_trains(script, tables, local, alarm)
+
+    # Both verdicts fail, with a spectrum mask word that bins 0 and 1 cannot meet
+    both = [model.spectrum_mask_word(255, 255, 255, 255)] + local[1:]
+    script.write(MASK_WINDOW, both[0], note="spectrum mask word 0 set to fail")
+    mask_write(script, alarm, 0)
+    script.new_section(note="distorted code failing both paths")
+    script.play(0, tables.distorted)
+    m0 = script.enable(ENABLE, 100, 30000)
+    alarm.enable()
+    monitor = Monitor(script, m0, 1, 2, both, spectra=2, taps=3)
+    expect(all(r["fail"] for r in monitor.spectrum_results + monitor.tap_results),
+           "alarm_tap: a verdict passes with spectrum mask word 0 set to fail")
+    script.wait(monitor.last_snapshot(0) + SPECTRUM_LATE + 20)
+    alarm.verdicts(spec=True, tap=True)
+    alarm.step()
+    script.read(STATUS, SPEC_FAIL | TAP_FAIL | ALARM, SPEC_FAIL | TAP_FAIL | ALARM)
+    script.read(ALARM_LOG, alarm.log, note="both terms set their bits")
+    log_clear(script, alarm, LOG_SPEC | LOG_TAP)
+    mask_write(script, alarm, LOG_SPEC)
+    mask_write(script, alarm, LOG_SPEC | LOG_TAP)
+    log_clear(script, alarm, LOG_SPEC | LOG_TAP)
+    mask_write(script, alarm, LOG_TAP, note="the spectrum verdict alone raises the alarm")
+    script.read(ALARM_LOG, alarm.log)
+    mask_write(script, alarm, 0)
+    script.read(ALARM_LOG, alarm.log)
+    script.write(CTRL, 0)
+
+    # The capture-mode sequence enters and leaves through rst_n
+    alarm.reset()
+    script.capture(note="capture mode with the log and mask set before it")
+    script.timed_read(ALARM_LOG, alarm.log, REGISTER_LATENCY, note="cleared by the entry's reset")
+    script.timed_read(ALARM_MASK, alarm.mask, REGISTER_LATENCY)
+    alarm.write_mask(0xFFFFFFFF)
+    script.timed_write(ALARM_MASK, 0xFFFFFFFF, REGISTER_LATENCY)
+    script.timed_read(ALARM_MASK, alarm.mask, REGISTER_LATENCY)
+    script.timed_write(ALARM_MASK, 0, REGISTER_LATENCY, resp=SLVERR, strobe=0x7)
+    script.timed_write(ALARM_LOG, LOG_SPEC | LOG_TAP, REGISTER_LATENCY)
+    script.timed_read(ALARM_LOG, 0, REGISTER_LATENCY)
+    script.timed_read(ALARM_MASK, alarm.mask, REGISTER_LATENCY)
+    script.leave(note="capture mode left into reset")
+    alarm.reset()
+    script.read(ALARM_MASK, alarm.mask, note="cleared by the exit's reset")
+    script.read(ALARM_LOG, alarm.log)
+    script.identify()
+    script.alarm(0)
+
+
+LOG_TRAINS = 20
+LOG_TRAIN_START = 5092
+
+
+def log_clear_trains(script, tables, local, alarm):
+    """Clears of the tap bit back to back across each fall of the alarm.
+
+    A train starts a set number of clk cycles after the rise of the alarm,
+    two cycles later every second train, because the fall comes at one of two
+    distances from the rise. The clears of some trains then land in the last
+    clk cycle that sets the bit.
+    """
+    mask_write(script, alarm, 0)
+    script.new_section(note="distorted and clean code in turn, log clears across each fall of the alarm")
+    script.play(0, tables.clean)
+    m0 = script.enable(ENABLE, 100, 30000)
+    alarm.enable()
+    intervals = 2 * LOG_TRAINS + 1
+    for j in range(1, intervals):
+        script.play(m0 + j * TABLE_PERIOD, tables.distorted if j % 2 else tables.clean)
+    monitor = Monitor(script, m0, 1, 2, local, taps=intervals, length=m0 + (intervals + 1) * TABLE_PERIOD)
+    verdicts = [r["fail"] for r in monitor.tap_results]
+    expect(verdicts == [j % 2 == 1 for j in range(intervals)], f"alarm_tap: tap verdicts {verdicts}")
+    for train in range(LOG_TRAINS):
+        script.wait(monitor.close(2 * train + 1) + TAP_LATE)
+        alarm.verdicts(tap=True)
+        alarm.step()
+        script.log_train(LOG_TAP, LOG_TRAIN_START + 2 * (train // 2), TAP_LATE + 1000,
+                         monitor.close(2 * train + 2) + TAP_LATE, last=train == LOG_TRAINS - 1,
+                         note=f"log train {train}")
+        alarm.verdicts(tap=False)
+        alarm.step()
+        alarm.step(clear=LOG_TAP)
+    script.read(ALARM_LOG, alarm.log)
+    script.write(CTRL, 0)
+    script.poll(STATUS, 0, BUSY, 20000)
+
+
 def run_alarm_spec(tables, n_taps, masks):
     script = Script("alarm_spec", tables, n_taps, 150000)
     script.power_on()
@@ -813,16 +1057,47 @@
     verdicts = [r["fail"] for r in monitor.spectrum_results]
     expect(verdicts == [False, True, False, False], f"alarm_spec: spectrum verdicts {verdicts}")
     expect(not any(r["fail"] for r in monitor.tap_results), "alarm_spec: tap fails")
+    alarm = model.AlarmRegisters()
+    alarm.enable()
+    failing = monitor.last_snapshot(1) + SPECTRUM_LATE + 20
+    interleave_checks(monitor, failing + 401, taps=False)
+    alarm.verdicts(spec=True)
+    alarm.step()
+    spec_mask_while_failing(script, alarm)
     interleave_checks(monitor, monitor.snapshot(3), taps=False)
     spectrum, tap, hold = monitor.hold_point(monitor.snapshot(3))
     script.wait(hold)
     script.write(CTRL, ENABLE | HOLD | CODE_B)
     monitor.held(spectrum, tap, ctrl=ENABLE | HOLD | CODE_B)
     script.op(OP_FIGURES, flags=1)
+    alarm.verdicts(spec=monitor.spectrum_results[spectrum]["fail"], tap=monitor.tap_results[tap]["fail"])
+    alarm.step()
+
+    # rst_n alone clears the log and the mask
+    script.read(ALARM_LOG, alarm.log, note="the log keeps the spectrum rise")
+    mask_write(script, alarm, LOG_SPEC | LOG_TAP)
+    alarm.reset()
+    script.op(OP_RESET, flags=RESET_CORE | ACCESS_READ, addr=ALARM_LOG, data=alarm.log, arg=16,
+              note="rst_n alone clears the log, read in its first cycle after")
+    script.read(ALARM_MASK, alarm.mask)
+    script.reset_values()
     script.end()
     return script
 
 
+def spec_mask_while_failing(script, alarm):
+    """Each mask bit and the log while the spectrum verdict fails and monitoring runs."""
+    script.read(ALARM_LOG, alarm.log, note="the rise set the spectrum bit of the log")
+    log_clear(script, alarm, LOG_SPEC, note="clearing while the alarm stands on the spectrum verdict")
+    mask_write(script, alarm, LOG_TAP, note="the tap bit leaves a spectrum alarm")
+    mask_write(script, alarm, LOG_SPEC, note="the spectrum bit takes the alarm down")
+    script.read(STATUS, SPEC_FAIL, SPEC_FAIL | TAP_FAIL | ALARM, note="the verdict stays raw")
+    log_clear(script, alarm, LOG_SPEC)
+    mask_write(script, alarm, 0, note="unmasked, the failing verdict raises the alarm again")
+    script.read(ALARM_LOG, alarm.log)
+    script.read(ALARM_MASK, alarm.mask)
+
+
 def short_operation(script, tables, masks, note, ctrl=ENABLE | HOLD, epochs=1):
     """Reload, one held spectrum and tap interval, every result compared."""
     script.load_twiddles()
@@ -901,9 +1176,11 @@
     # Configuration survives aresetn while idle
     script.write(CTRL, 0)
     script.poll(STATUS, 0, BUSY, 2000)
+    script.write(ALARM_MASK, LOG_TAP)
     script.op(OP_RESET, flags=RESET_AXI | ACCESS_WRITE, addr=SNAPS, data=0x5A, mask=4,
               note="aresetn alone while idle, write in its first cycle after")
     script.read(SNAPS, 0x5A)
+    script.read(ALARM_MASK, LOG_TAP)
     script.read(EPOCHS, 2)
     script.read(TWIDDLE_WINDOW + 4 * 17, model.twiddle_table()[17])
     script.read(MASK_WINDOW + 4 * 256, masks[256])
@@ -998,7 +1275,7 @@
     script.timed_write(ID, 0, REGISTER_LATENCY, resp=SLVERR, note="refused transfers")
     script.timed_write(SNAPS, 0x21, REGISTER_LATENCY, resp=SLVERR, strobe=0x3)
     script.timed_read(ID, ID_VALUE, REGISTER_LATENCY)
-    script.timed_read(0x0040, 0, REGISTER_LATENCY, resp=SLVERR)
+    script.timed_read(UNMAPPED_HIGH, 0, REGISTER_LATENCY, resp=SLVERR)
     script.timed_read(SNAPS, 0xA7, REGISTER_LATENCY)
     script.timed_read(CTRL, 0, REGISTER_LATENCY)
     script.leave(note="capture mode left into reset")
@@ -1027,6 +1304,12 @@
     script.write(EPOCHS, 9, resp=SLVERR, note="EPOCHS while busy")
     script.read(SNAPS, 4)
     script.read(EPOCHS, 1)
+    script.write(ALARM_MASK, LOG_SPEC | LOG_TAP, note="ALARM_MASK and ALARM_LOG while busy")
+    script.read(ALARM_MASK, LOG_SPEC | LOG_TAP)
+    script.write(ALARM_LOG, LOG_SPEC | LOG_TAP)
+    script.read(ALARM_LOG, 0)
+    script.write(ALARM_MASK, 0)
+    script.read(ALARM_MASK, 0)
     script.write(CTRL, 0, note="stop")
     script.poll(STATUS, 0, BUSY, 30000)
     script.read(twiddle, 0x12345678, note="memories untouched by the refused accesses")
@@ -1043,10 +1326,15 @@
     # Error responses change nothing
     script.write(SNAPS, 0x21, strobe=0x1, resp=SLVERR, note="partial strobes")
     script.write(twiddle, 0, strobe=0xE, resp=SLVERR)
+    script.write(ALARM_MASK, LOG_TAP)
+    script.write(ALARM_MASK, LOG_SPEC, strobe=0x1, resp=SLVERR)
+    script.write(ALARM_LOG, LOG_SPEC | LOG_TAP, strobe=0xE, resp=SLVERR)
+    script.read(ALARM_LOG, 0)
+    script.read(ALARM_MASK, LOG_TAP)
     script.read(SNAPS, 4)
     script.read(twiddle, 0x12345678)
-    script.read(0x0040, 0, resp=SLVERR, note="unmapped addresses")
-    script.write(0x0044, 1, resp=SLVERR)
+    script.read(UNMAPPED_LOW, 0, resp=SLVERR, note="unmapped addresses")
+    script.write(UNMAPPED_HIGH, 1, resp=SLVERR)
     script.read(0x1400, 0, resp=SLVERR)
     script.read(0x2800, 0, resp=SLVERR)
     script.read(0x4800, 0, resp=SLVERR)
@@ -1063,6 +1351,12 @@
     script.read(SNAPS, 0xFE)
     script.write(CTRL, 0xFFFFFFF8)
     script.read(CTRL, 0)
+    script.write(ALARM_MASK, 0xFFFFFFFC)
+    script.read(ALARM_MASK, 0)
+    script.write(ALARM_LOG, 0xFFFFFFFC)
+    script.read(ALARM_LOG, 0)
+    script.write(ALARM_MASK + 2, 0xFFFFFFFE)
+    script.read(ALARM_MASK, LOG_TAP)
 
     # Requests that meet at the slave
     script.op(OP_PAIR, flags=PAIR_SAME_CYCLE, addr=SNAPS, data=0x11, mask=0x11,
@@ -1086,6 +1380,7 @@
     script.load_masks(local)
     script.write(SNAPS, 1)
     script.write(EPOCHS, 1)
+    script.write(ALARM_MASK, LOG_SPEC | LOG_TAP, note="mask set through the restarts")
     script.new_section(note="100-sample epochs, restarts after a close into set 1")
     script.play(0, tables.short)
     script.write(CTRL, ENABLE)
@@ -1096,6 +1391,8 @@
         script.write(CTRL, ENABLE | HOLD | CODE_B, resp=SLVERR, note="enabling write refused while busy")
         script.read(STATUS, BUSY, BUSY | HELD | SPEC_FAIL | TAP_FAIL | ALARM)
         script.read(CTRL, 0, note="no field changed by the refused write")
+        if delay == 0:
+            script.read(ALARM_MASK, LOG_SPEC | LOG_TAP, note="nor the mask")
 
         # The tap job takes at least 24 * N_TAPS clk cycles from its close
         # (one add pass and two read passes), so a second refusal about 50
@@ -1109,6 +1406,8 @@
         script.poll(STATUS, 0, BUSY, 15000, note="the earlier work ends")
         script.write(CTRL, ENABLE, note="restart once BUSY reads 0")
         script.read(CTRL, ENABLE)
+        if delay == 0:
+            script.read(ALARM_MASK, LOG_SPEC | LOG_TAP)
         script.op(OP_ALARM_STAY, data=0, arg=1500, note="every verdict passes")
     script.write(CTRL, 0)
     script.poll(STATUS, 0, BUSY, 40000, note="the earlier work ends")
@@ -1271,10 +1570,48 @@
     script.read(STATUS, BUSY, 0xFF)
     script.alarm(0)
     script.poll(TAP_COUNT, 1, 0xFFFF, 20000, note="monitoring again")
+    leading_peak(script, tables, n_taps, masks)
     script.end()
     return script
 
 
+LEADING_EPOCHS = 48
+
+
+def leading_peak(script, tables, n_taps, masks):
+    """A held interval whose largest average is I of tap 0, the first word of its set.
+
+    The common shift then depends on that one word. The generator checks that
+    a first pass that took any average of the clean code, or 0, in its place
+    would give another shift.
+    """
+    script.write(CTRL, 0)
+    script.poll(STATUS, 0, BUSY, 20000)
+    script.write(EPOCHS, LEADING_EPOCHS)
+    script.new_section(note="I leading the chips by C samples, peak at tap 0")
+    script.play(0, tables.leading)
+    m0 = script.enable(ENABLE | HOLD, 100, 20000, margin=60)
+    monitor = Monitor(script, m0, 1, LEADING_EPOCHS, masks, spectra=1, taps=1)
+    interval = monitor.taps[0]
+    words = [abs(v) for v in interval["avg_i"] + interval["avg_q"]]
+    expect(words[0] == max(words) and words.count(words[0]) == 1, "review: tap 0 is not the only peak")
+    scale = monitor.tap_results[0]["scale"]
+
+    stale = {0}
+    section = Section(tables)
+    offset, size = tables.clean
+    section.segments.append((0, offset, size, 0, 1))
+    samples, chips_a, _, strobes = section.render(4 * TABLE_PERIOD)
+    for start in (TABLE_PERIOD, TABLE_PERIOD + SECOND_EPOCH):
+        clean = model.tap_intervals(samples, chips_a, strobes, start, 2, n_taps, 1)[0]
+        stale.update(clean["avg_i"] + clean["avg_q"])
+    for value in stale:
+        expect(model.tap_scale([value] + interval["avg_i"][1:], interval["avg_q"]) != scale,
+               f"review: a first word of {value} leaves the shift at {scale}")
+    script.cursor = m0 + LEADING_EPOCHS * 100
+    monitor.held(0, 0, sets=1, note="held interval with its peak at tap 0")
+
+
 SATURATION_SNAPS = 18
 
 
@@ -1392,7 +1729,7 @@
     parser.add_argument("--output", default=OUTPUT)
     options = parser.parse_args()
     os.makedirs(options.output, exist_ok=True)
-    tables = Tables()
+    tables = Tables(options.n_taps)
     tables.write(os.path.join(options.output, "tables.hex"))
     masks = clean_masks(tables, options.n_taps)
     for run in RUNS:
