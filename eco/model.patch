# Release 1.3: model of the alarm mask and log, with its tests
--- a/model/sqm_model.py
+++ b/model/sqm_model.py
@@ -372,6 +372,64 @@
 
 
 # =============================================================================
+# Alarm, ALARM_MASK and ALARM_LOG
+# =============================================================================
+
+ALARM_SPEC = 1
+ALARM_TAP  = 2
+ALARM_BITS = ALARM_SPEC | ALARM_TAP
+
+
+class AlarmRegisters:
+    """Alarm flop, ALARM_MASK and ALARM_LOG on clk, one step a clk cycle."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        """rst_n clears the verdicts, the alarm, the mask and the log."""
+        self.spec_fail = False
+        self.tap_fail = False
+        self.alarm = 0
+        self.mask = 0
+        self.log = 0
+
+    def enable(self):
+        """The enabling write clears the verdicts and the alarm, not the mask or the log."""
+        self.spec_fail = False
+        self.tap_fail = False
+        self.alarm = 0
+
+    def verdicts(self, spec=None, tap=None):
+        """A job end replaces its own verdict."""
+        if spec is not None:
+            self.spec_fail = bool(spec)
+        if tap is not None:
+            self.tap_fail = bool(tap)
+
+    def write_mask(self, value):
+        _fit_unsigned(value, 32, "ALARM_MASK")
+        self.mask = value & ALARM_BITS
+
+    def terms(self):
+        """Verdict terms of the alarm that the mask lets through."""
+        raw = (ALARM_SPEC if self.spec_fail else 0) | (ALARM_TAP if self.tap_fail else 0)
+        return raw & ~self.mask & ALARM_BITS
+
+    def step(self, clear=0, settled=True):
+        """One clk edge: the alarm loads and the log takes its sets and clears.
+
+        clear is the data of an ALARM_LOG write in that cycle. A set wins over
+        a clear of the same bit, so no rise is lost.
+        """
+        _fit_unsigned(clear, 32, "ALARM_LOG")
+        sets = self.terms() if settled else 0
+        self.alarm = int(sets != 0)
+        self.log = (self.log & ~clear & ALARM_BITS) | sets
+        return self.alarm
+
+
+# =============================================================================
 # Error bounds
 # =============================================================================
 
--- a/model/test_sqm_model.py
+++ b/model/test_sqm_model.py
@@ -381,6 +381,85 @@
 
 
 # =============================================================================
+# Alarm, mask and log
+# =============================================================================
+
+def test_alarm_follows_unmasked_verdicts():
+    regs = model.AlarmRegisters()
+    for spec in (False, True):
+        for tap in (False, True):
+            for mask in range(4):
+                regs.reset()
+                regs.write_mask(mask)
+                regs.verdicts(spec=spec, tap=tap)
+                expected = (spec and not mask & model.ALARM_SPEC) or (tap and not mask & model.ALARM_TAP)
+                assert regs.step() == int(expected)
+                assert regs.log == regs.terms()
+
+
+def test_alarm_mask_acts_at_next_load():
+    regs = model.AlarmRegisters()
+    regs.verdicts(tap=True)
+    assert regs.step() == 1
+    regs.write_mask(model.ALARM_TAP)
+    assert regs.alarm == 1
+    assert regs.step() == 0
+    regs.write_mask(model.ALARM_SPEC)
+    assert regs.step() == 1
+
+
+def test_alarm_mask_ignores_unlisted_bits():
+    regs = model.AlarmRegisters()
+    regs.write_mask(0xFFFFFFFC)
+    assert regs.mask == 0
+    regs.write_mask(0xFFFFFFFF)
+    assert regs.mask == model.ALARM_BITS
+    with pytest.raises(OverflowError):
+        regs.write_mask(1 << 32)
+
+
+def test_alarm_log_set_wins_over_clear():
+    regs = model.AlarmRegisters()
+    regs.verdicts(spec=True)
+    regs.step()
+    assert regs.log == model.ALARM_SPEC
+    regs.step(clear=model.ALARM_BITS)
+    assert regs.log == model.ALARM_SPEC
+    regs.write_mask(model.ALARM_SPEC)
+    regs.step()
+    assert regs.log == model.ALARM_SPEC and regs.alarm == 0
+    regs.step(clear=0xFFFFFFFC)
+    assert regs.log == model.ALARM_SPEC
+    regs.step(clear=model.ALARM_SPEC)
+    assert regs.log == 0 and regs.alarm == 0
+
+
+def test_alarm_log_only_for_terms_that_drive_the_alarm():
+    regs = model.AlarmRegisters()
+    regs.write_mask(model.ALARM_TAP)
+    regs.verdicts(spec=True, tap=True)
+    regs.step()
+    assert regs.alarm == 1 and regs.log == model.ALARM_SPEC
+    regs.write_mask(model.ALARM_BITS)
+    regs.step()
+    assert regs.alarm == 0 and regs.log == model.ALARM_SPEC
+
+
+def test_alarm_log_survives_enable_not_reset():
+    regs = model.AlarmRegisters()
+    regs.write_mask(model.ALARM_SPEC)
+    regs.verdicts(tap=True)
+    regs.step()
+    regs.enable()
+    assert regs.alarm == 0 and not regs.tap_fail
+    assert regs.log == model.ALARM_TAP and regs.mask == model.ALARM_SPEC
+    regs.step(settled=False)
+    assert regs.log == model.ALARM_TAP
+    regs.reset()
+    assert regs.log == 0 and regs.mask == 0 and regs.alarm == 0
+
+
+# =============================================================================
 # Addresses and the command line
 # =============================================================================
 
