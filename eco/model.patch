diff -ruN a/model/duc_model.py b/model/duc_model.py
--- a/model/duc_model.py	2026-12-25 09:22:25.074342909 +0000
+++ b/model/duc_model.py	2026-12-25 09:22:38.491437397 +0000
@@ -422,11 +422,17 @@
         self.errors = []
         self.combiner_saturations = 0
         self.boundaries = []
+        self.saturation_flags = []
 
     def run(self, lanes, frames, trace=False):
-        """Release, then return (ant_mark, ant_data) for every output."""
+        """Release, then return (ant_mark, ant_data) for every output.
+
+        saturation_flags then holds, for every output, the antennas whose I
+        or Q the combiner clipped, antenna n in bit n.
+        """
         self.errors = []
         self.boundaries = []
+        self.saturation_flags = []
         deframers = [Deframer(n, self.errors) for n in range(LANES)]
         for carrier in self.carriers:
             carrier.release()
@@ -462,6 +468,7 @@
 
             for k in range(OUTPUTS_PER_FRAME):
                 data = 0
+                flags = 0
                 for antenna in range(LANES):
                     first = produced[2 * antenna][k][0]
                     second = produced[2 * antenna + 1][k][0]
@@ -470,8 +477,10 @@
                     i = combine(first[0], second[0])
                     q = combine(first[1], second[1])
                     self.combiner_saturations += (i != raw[0]) + (q != raw[1])
+                    flags |= int(i != raw[0] or q != raw[1]) << antenna
                     data |= join_iq(i, q) << (32 * antenna)
                 results.append((int(produced[0][k][1]), data))
+                self.saturation_flags.append(flags)
         return results
 
     def saturations(self):
@@ -504,19 +513,38 @@
     return params, writes, lanes, expected
 
 
+def read_flags(folder):
+    path = Path(folder) / "saturation.hex"
+    return read_hex(path) if path.is_file() else None
+
+
 def format_output(mark, data):
     return f"{mark:01x}{data:032x}"
 
 
+def format_flags(flags):
+    return f"{flags:01x}"
+
+
 def replay(folder):
+    """Compare the case files with the model; return the differing lines
+    as (file, line) and the number of lines compared."""
     params, writes, lanes, expected = read_case(folder)
+    flags = read_flags(folder)
+    lines = max(params[1], len(flags) if flags else 0)
     model = DucModel(writes)
-    outputs = model.run(lanes, (params[1] + OUTPUTS_PER_FRAME - 1) // OUTPUTS_PER_FRAME)
+    outputs = model.run(lanes, (lines + OUTPUTS_PER_FRAME - 1) // OUTPUTS_PER_FRAME)
     outputs = outputs[:params[1]]
-    mismatches = [k for k, (got, want) in enumerate(zip(outputs, expected)) if got != want]
+    mismatches = [("expected.hex", k) for k, (got, want) in enumerate(zip(outputs, expected))
+                  if got != want]
     if len(expected) != params[1]:
-        mismatches.append(len(expected))
-    return mismatches, len(expected)
+        mismatches.append(("expected.hex", len(expected)))
+    if flags is not None:
+        mismatches += [("saturation.hex", k) for k, (got, want)
+                       in enumerate(zip(model.saturation_flags, flags)) if got != want]
+        if len(flags) < params[1]:
+            mismatches.append(("saturation.hex", len(flags)))
+    return mismatches, len(expected) + (len(flags) if flags else 0)
 
 
 def main(argv):
@@ -528,8 +556,9 @@
         mismatches, lines = replay(folder)
         if mismatches:
             failed += 1
+            name, line = mismatches[0]
             print(f"FAIL {folder}: {len(mismatches)} of {lines} lines differ, "
-                  f"first at line {mismatches[0]}")
+                  f"first at line {line} of {name}")
         else:
             print(f"PASS {folder}: {lines} lines")
     print(f"{len(argv) - failed} passed, {failed} failed")
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 09:22:25.075267202 +0000
+++ b/model/gen_cases.py	2026-12-25 09:37:02.974296954 +0000
@@ -267,6 +267,7 @@
     events: list = field(default_factory=list)
     expected: list = None
     model: object = None
+    flags: list = None
 
 
 # ============================================================================
@@ -521,6 +522,61 @@
         case.lanes[lane][position] = (1, case.lanes[lane][position][1])
     return case
 
+# Release 1.2 saturation flags. Both carriers of a lane carry one tone at
+# NCO frequency 0, so an antenna's output is about twice the tone. A loud
+# tone clips in every output sample, a quiet one never, and the sweep tone
+# clips in four stretches of about 23 outputs per period, near the axes. A
+# DC level held long enough to fill the filters gives I = 32767 and
+# Q = -32768 exactly, which is not a clip.
+SATURATION_TONE_FRAMES = 32
+SATURATION_LOUD = 32767
+SATURATION_QUIET = 5000
+SATURATION_SWEEP = 17000
+SATURATION_EXACT = ((16384, -16384), (16385, -16385))
+SATURATION_EXACT_RAMP = 8
+SATURATION_LEAD_IN = range(0, 4)
+SATURATION_EXACT_FRAMES = range(12, 60)
+SATURATION_TURNS = [range(64 + 20 * lane, 68 + 20 * lane) for lane in range(dm.LANES)]
+SATURATION_SWEEP_FRAMES = range(144, 304)
+
+
+def exact_weight(frame):
+    edge = min(frame - SATURATION_EXACT_FRAMES.start, SATURATION_EXACT_FRAMES.stop - 1 - frame)
+    if edge >= SATURATION_EXACT_RAMP:
+        return 1.0
+    return (1 - math.cos(math.pi * (edge + 1) / (SATURATION_EXACT_RAMP + 1))) / 2
+
+
+def saturation_sample(carrier, frame):
+    lane = carrier // 2
+    if frame in SATURATION_EXACT_FRAMES:
+        weight = exact_weight(frame)
+        i, q = SATURATION_EXACT[carrier % 2]
+        return round(i * weight), round(q * weight), 0
+    if frame in SATURATION_LEAD_IN or frame in SATURATION_TURNS[lane]:
+        amplitude = SATURATION_LOUD
+    elif frame in SATURATION_SWEEP_FRAMES:
+        amplitude = SATURATION_SWEEP
+    else:
+        amplitude = SATURATION_QUIET
+    angle = 2 * math.pi * (frame % SATURATION_TONE_FRAMES) / SATURATION_TONE_FRAMES
+    return (dm.sat16(round(amplitude * math.cos(angle))),
+            dm.sat16(round(amplitude * math.sin(angle))), 0)
+
+
+def case_saturation():
+    units, multiframes = 1, 5
+    period = 64 * units
+    profiles = {(c, 0): profile(0, 16384, 8, 2, ramp=0, context=0, prime=True)
+                for c in range(dm.CARRIERS)}
+    writes = setup_writes(profiles, coefficient_words(WORKLOAD_BLOCKS),
+                          [32768] * dm.RAMP_STEPS, units)
+    events = [Event(0, lane, (0, 0), symbol=True) for lane in range(dm.LANES)]
+    lanes = build_lanes(period * multiframes, period, events, saturation_sample,
+                        lambda lane, f: (0, 0))
+    return Case("saturation", writes, lanes, units, multiframes,
+                period * multiframes * dm.OUTPUTS_PER_FRAME, events)
+
 
 BUILDERS = {
     "workload": case_workload,
@@ -528,8 +584,14 @@
     "reprime": case_reprime,
     "errors": case_errors,
     "symbols": case_symbols,
+    "saturation": case_saturation,
 }
 
+# The bench reads ERROR while the block runs on through the looped lane
+# files, and the symbols run follows a whole multiframe, so the flags cover
+# one pass through the lane files and 256 outputs more.
+SATURATION_EXTRA_OUTPUTS = 256
+
 
 # ============================================================================
 # Expected outputs and files
@@ -545,6 +607,14 @@
                 if e.profiles is not None and e.accepted and e.frame < frames}
     if set(model.boundaries) != accepted:
         raise AssertionError(f"{name}: accepted boundaries differ from the plan")
+
+    longer = dm.DucModel(case.writes)
+    file_frames = len(case.lanes[0]) // 3
+    extra_frames = SATURATION_EXTRA_OUTPUTS // dm.OUTPUTS_PER_FRAME
+    outputs = longer.run(case.lanes, file_frames + extra_frames)
+    if outputs[:len(case.expected)] != case.expected:
+        raise AssertionError(f"{name}: a longer run changes the expected outputs")
+    case.flags = longer.saturation_flags
     return case
 
 
@@ -553,7 +623,8 @@
     params = [words, len(case.expected), case.units, len(case.writes), case.multiframes, 0]
     files = {"params.hex": [f"{value:08x}" for value in params],
              "setup.hex": [f"{address:04x}{data:08x}" for address, data in case.writes],
-             "expected.hex": [dm.format_output(mark, data) for mark, data in case.expected]}
+             "expected.hex": [dm.format_output(mark, data) for mark, data in case.expected],
+             "saturation.hex": [dm.format_flags(flags) for flags in case.flags]}
     for lane in range(dm.LANES):
         files[f"lane{lane}.hex"] = [f"{flag:01x}{word:08x}" for flag, word in case.lanes[lane]]
     return {name: "\n".join(lines) + "\n" for name, lines in files.items()}
@@ -567,6 +638,11 @@
     return folder
 
 
+def saturated_outputs(case):
+    compared = case.flags[:len(case.expected)]
+    return [sum(flags >> antenna & 1 for flags in compared) for antenna in range(dm.LANES)]
+
+
 def report(case):
     errors = {}
     for frame, lane, kind in case.model.errors:
@@ -575,6 +651,7 @@
     lines = [f"{case.name}: {len(case.expected)} outputs, marks at {marks[:12]}"
              f"{' ...' if len(marks) > 12 else ''}",
              f"  saturations {case.model.saturations()}",
+             f"  saturated outputs by antenna {saturated_outputs(case)}",
              f"  error lanes {dict((k, sorted(v)) for k, v in sorted(errors.items()))}"]
     return "\n".join(lines)
 
