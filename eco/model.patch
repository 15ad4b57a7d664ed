--- a/model/bluetail_model.py
+++ b/model/bluetail_model.py
@@ -58,6 +58,8 @@
 STATUS_DISCARD = 1 << 5
 STATUS_SATURATED = 1 << 6
 STATUS_UNDERRUN = 1 << 7
+STATUS_NO_OCCASION = 1 << 10
+STATUS_STICKY = 0xFF | STATUS_NO_OCCASION
 
 # test_mode during a slot, which changes only in a core reset
 TEST_MODE_LOW = 0
@@ -481,7 +483,7 @@
     def write(self, address, data):
         address &= 0xFFC
         if address == STATUS:
-            self.registers[STATUS] &= ~(data & 0xFF)
+            self.registers[STATUS] &= ~(data & STATUS_STICKY)
         elif address in WRITABLE:
             self.registers[address] = data & WRITABLE[address]
 
@@ -500,12 +502,13 @@
     def accept(self, slot):
         if not self.registers[CTRL] & 1:
             return "ignored, not enabled"
-        if self.occasion is None and not slot.first:
-            return "ignored, no occasion open"
         if self.last_accepted is not None and self.cycle - self.last_accepted < SLOT_CYCLES:
             raise ValueError("slot %d comes %d cycles after the previous accepted marker; the model "
-                             "needs %d to know it was accepted"
+                             "needs %d to know that no slot is in progress"
                              % (self.slot_number, self.cycle - self.last_accepted, SLOT_CYCLES))
+        if self.occasion is None and not slot.first:
+            self.set_status(STATUS_NO_OCCASION)
+            return "ignored, no occasion open"
         return None
 
     # An abandoned occasion's half is free again at once. The half pointer is not
@@ -682,7 +685,7 @@
         self.occasion = None
 
     def result(self):
-        status = self.registers[STATUS] & 0xFF
+        status = self.registers[STATUS] & STATUS_STICKY
         return Result(list(self.reports), list(self.powers), status, self.registers[OCCASIONS],
                       self.registers[GROUPS], self.registers[ANGLE], list(self.halves), list(self.abandoned))
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,10 @@
 
 import bluetail_model as model
 
-CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
+# The patched copy of the model in build/eco/source takes the project's own
+# folder from CASES_DIRECTORY.
+CASES_DIRECTORY = os.environ.get("CASES_DIRECTORY") or \
+    os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
 COMMAND = "python3 model/gen_cases.py"
 PEAK_GAIN = model.BINS / model.POINTS
 CONTROL_ON = 0x000000F3
@@ -55,7 +58,7 @@
     def __init__(self, name, seed, occasions, gaps, noise, latest_start=8, gain_range=(0.5, 1.0),
                  win_len=64, win_count=16, drift_limit=0x800, dump_shift=None, threshold=None,
                  discarded_occasions=(), saturating=False, minimum_reports=1, window_length=None,
-                 gains=None, lead_sweep=None, crafted=None, clamps=None):
+                 gains=None, lead_sweep=None, crafted=None, clamps=None, strays=None, patch=None):
         self.name = name
         self.seed = seed
         self.occasions = occasions
@@ -79,6 +82,10 @@
         self.crafted = crafted or {}         # slot: lanes that carry the saturating butterfly block
         # Every clamp that the case may contain, as (step, partition, kind); None leaves them free.
         self.clamps = clamps
+        # Markers without frm_first while no occasion is open, as {occasion before which: frm_last}.
+        # Each takes a gap of its own and carries lane data that the design must discard.
+        self.strays = strays or {}
+        self.patch = patch                   # the patch that the generator needs for this case
 
 
 def slot_gaps(first, count, later=model.SLOT_CYCLES):
@@ -193,6 +200,11 @@
         OccasionPlan(77, 2, [Path(354, 6000), Path(680, 4500)], -1500),
         OccasionPlan(333, 1, [Path(346, 6000), Path(940, 4500), Path(150, 4000)], 0),
     ], slot_gaps(200, 6), noise=2000),
+    Case("no_occasion", 1013, [
+        OccasionPlan(129, 2, [Path(260, 6000), Path(700, 4000)], 1800),
+        OccasionPlan(456, 1, [Path(310, 6000), Path(880, 4500)], 0),
+    ], [200, 7000, model.SLOT_CYCLES, model.SLOT_CYCLES, 7000], noise=2000,
+        strays={0: True, 1: False}, patch="eco/model.patch"),
 ]}
 
 
@@ -284,11 +296,20 @@
     return starts
 
 
+def stray_slot(case, gap, last, rng):
+    bins = [[(quantize(rng.gauss(0, case.noise)), quantize(rng.gauss(0, case.noise))) for _ in range(model.BINS)]
+            for _ in range(model.PARTITIONS)]
+    starts = rng.sample(range(1, case.latest_start + 1), model.PARTITIONS)
+    return model.Slot(gap, False, last, rng.randrange(model.BINS), starts, bins)
+
+
 def build_slots(case, rng):
     slots = []
     gains_by_occasion = []
     gaps = iter(case.gaps)
-    for plan in case.occasions:
+    for number, plan in enumerate(case.occasions):
+        if number in case.strays:
+            slots.append(stray_slot(case, next(gaps), case.strays[number], rng))
         gains = antenna_gains(case, plan, rng)
         gains_by_occasion.append(gains)
         offset = rng.uniform(0, 2 * math.pi)
@@ -613,6 +634,8 @@
         status |= model.STATUS_DISCARD
     if case.saturating:
         status |= model.STATUS_SATURATED
+    if case.strays:
+        status |= model.STATUS_NO_OCCASION
     return status
 
 
@@ -759,20 +782,33 @@
 
 # FILES
 
+def header(case):
+    if case.patch:
+        return "// Generated by %s %s with %s applied, do not edit." % (COMMAND, case.name, case.patch)
+    return "// Generated by %s %s, do not edit." % (COMMAND, case.name)
+
+
+def slot_labels(case):
+    labels = []
+    for occasion, plan in enumerate(case.occasions, start=1):
+        if occasion - 1 in case.strays:
+            labels.append("marker without frm_first, no occasion open")
+        for repetition in range(1, plan.repetitions + 1):
+            labels.append("occasion %d repetition %d" % (occasion, repetition))
+    return labels
+
+
 def write_stimulus(path, case, stimulus):
     words = model.stimulus_words(stimulus)
-    lines = ["// Generated by %s %s, do not edit." % (COMMAND, case.name)]
+    lines = [header(case)]
     lines += ["%08x" % word for word in words[:2]]
     lines.append("// register writes")
     lines += ["%08x" % word for word in words[2:2 + 2 * len(stimulus.writes)]]
     position = 2 + 2 * len(stimulus.writes)
-    number = 0
-    for occasion, plan in enumerate(case.occasions, start=1):
-        for repetition in range(1, plan.repetitions + 1):
-            number += 1
-            lines.append("// slot %d, occasion %d repetition %d" % (number, occasion, repetition))
-            lines += ["%08x" % word for word in words[position:position + model.SLOT_WORDS]]
-            position += model.SLOT_WORDS
+    for number, label in enumerate(slot_labels(case), start=1):
+        lines.append("// slot %d, %s" % (number, label))
+        lines += ["%08x" % word for word in words[position:position + model.SLOT_WORDS]]
+        position += model.SLOT_WORDS
     with open(path, "w") as handle:
         handle.write("\n".join(lines) + "\n")
 
@@ -780,7 +816,7 @@
 def write_expect(path, case, result):
     words = model.expect_words(result)
     count = 1 + 2 * len(result.reports)
-    lines = ["// Generated by %s %s, do not edit." % (COMMAND, case.name)]
+    lines = [header(case)]
     lines += ["%08x" % word for word in words[:count]]
     lines.append("// STATUS, OCCASIONS, GROUPS and ANGLE at the end of the case")
     lines.append("// BUSY and SEARCHING read 0 once a case has ended.")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -283,11 +283,12 @@
     def test_generator_reproduces_files(self):
         scratch = tempfile.mkdtemp()
         try:
-            gen_cases.generate(gen_cases.CASES["short"], scratch)
-            for suffix in (".stim.hex", ".expect.hex"):
-                with open(os.path.join(scratch, "short" + suffix)) as fresh, \
-                        open(os.path.join(self.directory, "short" + suffix)) as committed:
-                    self.assertEqual(fresh.read(), committed.read(), suffix)
+            for name in ("short", "no_occasion"):
+                gen_cases.generate(gen_cases.CASES[name], scratch)
+                for suffix in (".stim.hex", ".expect.hex"):
+                    with open(os.path.join(scratch, name + suffix)) as fresh, \
+                            open(os.path.join(self.directory, name + suffix)) as committed:
+                        self.assertEqual(fresh.read(), committed.read(), name + suffix)
         finally:
             shutil.rmtree(scratch)
 
@@ -335,6 +336,45 @@
         self.assertEqual(result.status, 0xF)
         self.assertEqual((result.occasions, len(result.reports)), (1, 0))
 
+    def test_markers_without_occasion(self):
+        stimulus = self.case_stimulus("no_occasion")
+        strays = [number for number, slot in enumerate(stimulus.slots) if not slot.first and
+                  (number == 0 or stimulus.slots[number - 1].last)]
+        self.assertEqual(strays, [0, 3])
+        result = model.simulate(stimulus)
+        self.assertEqual(result.status, model.STATUS_NO_OCCASION)
+        self.assertEqual(result.occasions, 2)
+
+        # the strays change nothing else
+        stimulus.slots[1].gap += stimulus.slots[0].gap
+        stimulus.slots[4].gap += stimulus.slots[3].gap
+        del stimulus.slots[3], stimulus.slots[0]
+        without = model.simulate(stimulus)
+        self.assertEqual(without.status, 0)
+        self.assertEqual((without.reports, without.occasions, without.angle),
+                         (result.reports, result.occasions, result.angle))
+
+    def test_no_occasion_rules(self):
+        stimulus = self.case_stimulus("no_occasion")
+        core = model.Core()
+        for address, data in stimulus.writes:
+            core.write(address, data)
+        core.write(model.CTRL, 0xF2)
+        core.slot(stimulus.slots[0])
+        self.assertEqual(core.registers[model.STATUS], 0)
+        core.write(model.CTRL, 0xF3)
+        core.slot(stimulus.slots[0])
+        self.assertEqual(core.registers[model.STATUS], model.STATUS_NO_OCCASION)
+        core.write(model.STATUS, ~model.STATUS_NO_OCCASION & 0xFFFFFFFF)
+        self.assertEqual(core.registers[model.STATUS], model.STATUS_NO_OCCASION)
+        core.write(model.STATUS, model.STATUS_NO_OCCASION)
+        self.assertEqual(core.registers[model.STATUS], 0)
+
+        # a marker soon after an accepted one may meet its slot in progress
+        stimulus.slots[3].gap = model.SLOT_CYCLES - 1
+        with self.assertRaises(ValueError):
+            model.simulate(stimulus)
+
     def test_lane_skew(self):
         stimulus = self.case_stimulus("long")
         leads = set()
