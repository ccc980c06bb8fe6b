--- a/model/corvo_jd_model.py
+++ b/model/corvo_jd_model.py
@@ -549,7 +549,7 @@
 class Core:
     def __init__(self, lanes, damp):
         self.chip = chip_cycles(lanes)
-        self.damp = damp
+        self.damp = damp if callable(damp) else (lambda _cycle: damp)
         self.result = Result()
 
         # loader
@@ -623,7 +623,7 @@
             self.block_start = cycle
             self.block = [data]
             self.block_length = block_words(header.groups)
-            self.damp_copy = self.damp
+            self.damp_copy = bool(self.damp(cycle))
             self.loader_state = "load"
             if last:
                 self.reject_block(cycle, last)
@@ -770,6 +770,7 @@
             result.events |= SLOT_DONE
 
 
+# damp is CTRL.DAMP as the core sees it, either fixed or a function of the cycle
 def simulate(stimulus, lanes=8, damp=False, cycle_limit=10_000_000):
     core = Core(lanes, damp)
     prm, ant = stimulus.prm, stimulus.ant
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -249,6 +249,61 @@
     assert second_pass[0, 4] == 1 + 9j and second_pass[1, 0] == 2 + 18j
 
 
+def test_damp_rounding():
+    # rounding toward zero on both signs
+    for value, damped in ((-1, 0), (-2, -1), (-3, -2), (-4, -3), (-31, -23), (-32, -24),
+                          (0, 0), (1, 0), (3, 2), (4, 3), (20, 15), (31, 23)):
+        assert model.three_quarters(value) == damped, value
+        assert model.three_quarters(complex(value, -value)) == complex(damped, -damped), value
+
+    # every six-bit value against the subtraction form of the damping unit
+    for value in range(-32, 32):
+        quarter = value >> 2
+        borrow = 1 if value >= 0 and value & 3 else 0
+        assert model.three_quarters(value) == value - quarter - borrow, value
+        assert abs(model.three_quarters(value)) <= abs(value)
+
+
+def test_damp_bit():
+    parameters, outputs, sent = s2_setup()
+
+    # clear: the base decisions; set: pass 1 damped, stored decisions still whole values
+    trace = []
+    assert np.array_equal(model.decision_feedback(parameters, outputs, damp=False, trace=trace), sent)
+    undamped_first = trace[1]["decisions"]
+    trace = []
+    model.decision_feedback(parameters, outputs, damp=True, trace=trace)
+    damped_first = trace[1]["decisions"]
+    assert not np.array_equal(damped_first, undamped_first)
+    assert np.array_equal(model.sat(damped_first, 6), damped_first)
+
+    # the slot keeps the bit that was set when its header was accepted
+    prm, ant = slot_stimulus([(zero_slot(1, 2), zero_samples()), (zero_slot(2, 2), zero_samples())])
+    for damp in (False, True):
+        result = model.simulate(model.Stimulus(prm, ant), damp=damp)
+        assert [slot.damp for slot in result.completed] == [damp, damp]
+
+
+def test_damp_mid_slot():
+    prm, ant = slot_stimulus([(zero_slot(1, 2), zero_samples()), (zero_slot(2, 2), zero_samples())])
+    base = model.simulate(model.Stimulus(prm, ant))
+    first, second = base.completed
+    middle = first.field_solve_start[0] + 100
+
+    # a write in mid-slot takes effect from the next header
+    for before in (False, True):
+        result = model.simulate(model.Stimulus(prm, ant), damp=lambda cycle: before != (cycle >= middle))
+        assert [slot.damp for slot in result.completed] == [before, not before]
+        assert [beat[2] for beat in result.sym] == [beat[2] for beat in base.sym]
+
+    # the copy is taken in the header's cycle
+    header = second.header_cycle
+    result = model.simulate(model.Stimulus(prm, ant), damp=lambda cycle: cycle >= header)
+    assert [slot.damp for slot in result.completed] == [False, True]
+    result = model.simulate(model.Stimulus(prm, ant), damp=lambda cycle: cycle > header)
+    assert [slot.damp for slot in result.completed] == [False, False]
+
+
 # schedule
 
 def four_group_slot(lanes):
@@ -358,6 +413,9 @@
         test_asymmetric_pair,
         test_scalar_feedforward,
         test_damped_feedback,
+        test_damp_rounding,
+        test_damp_bit,
+        test_damp_mid_slot,
         test_schedule,
         test_stream_rules,
         test_rejected_run,
