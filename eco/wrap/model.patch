diff -ruN ma/model/datapath.py mb/model/datapath.py
--- a/model/datapath.py
+++ b/model/datapath.py
@@ -25,6 +25,40 @@
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+def near_end(value, bits):
+    """True where a value lies next to an end of its range, with top bits 01 or 10."""
+    return ((value >> (bits - 2)) & 3) in (1, 2)
+
+
+def half_round(value, bits):
+    """The value taken half its range round, so that the ends of the range fall on zero."""
+    return signed(value ^ (1 << (bits - 1)), bits)
+
+
+def filter_stage(target, value, bits=43):
+    """One one-pole stage of the output filter, which wraps like the position.
+
+    Where the stage's own register lies next to an end, the input and the
+    register are taken half a range round and the result is turned back. Away
+    from the ends both ways give the same result.
+    """
+    if near_end(value, bits):
+        target, value = half_round(target, bits), half_round(value, bits)
+        return half_round(value + ((target - value) >> 3), bits)
+    return value + ((target - value) >> 3)
+
+
+def sum_of_four(samples):
+    """The output filter's sum of four, which wraps like the position.
+
+    Where the samples lie next to an end, as the second newest shows, they are
+    added half a range round and the sum is turned back.
+    """
+    if near_end(samples[1], 40):
+        return half_round(sum(half_round(sample, 40) for sample in samples), 42)
+    return sum(samples)
+
+
 def vector_angle(xi, yi):
     """Residual angle of (xi, yi) as the arctangent ring leaves it, 16 bits unsigned."""
     if xi < 0:
@@ -355,11 +389,11 @@
 
             # output filter, its input corrected
             u = ((a2 + corr + SIGN40) & MASK40) - SIGN40
-            z4 += (z3 - z4) >> 3
-            z3 += (z2 - z3) >> 3
-            z2 += (z1 - z2) >> 3
-            z1 += ((s4 << 1) - z1) >> 3
-            s4 = u + u1 + u2 + u3
+            z4 = filter_stage(z3, z4)
+            z3 = filter_stage(z2, z3)
+            z2 = filter_stage(z1, z2)
+            z1 = filter_stage(s4 << 1, z1)
+            s4 = sum_of_four((u, u1, u2, u3))
             u3 = u2
             u2 = u1
             u1 = u
diff -ruN sa/model/studies.py sb/model/studies.py
--- a/model/studies.py
+++ b/model/studies.py
@@ -489,7 +489,7 @@
           f"cycles from preset_load until pos_out stays within 4 LSB of its settled path")
     worst = 0
     for word in (0, top_word, -top_word):
-        for start, target in ((0, -full), (0, full - 1), (-full, 0), (full - 1, 0)):
+        for start, target in ((0, -full), (0, full - 1), (-full, 0), (full - 1, 0), (-(1 << 36), full - 1)):
             cycles = 6000
             commands = [Command(100, preset={0: start}), Command(3000, preset={0: target})]
             beats, trace = synthetic_axis(word, cycles, commands)
@@ -549,6 +549,53 @@
           f"{', '.join(f'{c} (to {invalid[c]})' for c in changes)}, first beat with tuser[1] = 0 in cycle {valid}")
 
 
+def wrap_errors(beats, reference_beats, shift):
+    """Each valid beat against the reference run's beat moved by shift, modulo 2^40."""
+    worst = 0
+    valid = 0
+    for word, user, reference_word in zip(beats["data"][0], beats["user"][0], reference_beats["data"][0]):
+        if user & 2:
+            continue
+        valid += 1
+        value = beat_position(word) - beat_position(reference_word) - shift
+        worst = max(worst, abs(((value + SIGN40) & MASK40) - SIGN40))
+    return valid, worst
+
+
+def study_wrap():
+    cycles = 6000
+    landing = 500
+    half = 1 << 39
+    print("Position wrap: each axis is preset so that it passes an end of the range about 1,000 cycles after the "
+          "landing, and every beat with tuser[1] = 0 is compared with a run preset half a range away, which never "
+          "reaches an end, moved by half a range")
+    for fringes in (0.1043, 0.01, 0.0001, -0.0001, -0.01, -0.1043):
+        word = round(fringes * 2 ** 32) & MASK32
+        step = round(fringes * 2 ** 16)
+        target = half - 1 - step * 1000 if fringes > 0 else -half - step * 1000
+        commands = [Command(landing, preset={0: target})]
+        shifted = [Command(landing, preset={0: target - half})]
+        beats, _ = synthetic_axis(word, cycles, commands)
+        reference_beats, _ = synthetic_axis(word, cycles, shifted)
+        valid, worst = wrap_errors(beats, reference_beats, half)
+        print(f"  {fringes:+.4f} fringe per cycle, preset {target:+d}: {valid} valid beats, largest error {worst} LSB")
+
+    for speed in (TOP_SPEED, -TOP_SPEED):
+        cycles = 12000
+        landing = 6000
+        signal = Signal([Motion(0.0).hold(1000).ramp(speed, 3000)], seed=23)
+        samples = signal.samples(cycles)
+        trace = {}
+        simulate(signal, cycles, samples=samples, trace=trace)
+        travel = trace[("axis", 0)]["acc_a"][landing + 1000] - trace[("axis", 0)]["acc_a"][landing]
+        target = half - 1 - travel if speed > 0 else -half - travel
+        _, beats = simulate(signal, cycles, commands=[Command(landing, preset={0: target})], samples=samples)
+        _, reference_beats = simulate(signal, cycles, commands=[Command(landing, preset={0: target - half})],
+                                      samples=samples)
+        valid, worst = wrap_errors(beats, reference_beats, half)
+        print(f"  ADC signals at {speed:+.1f} m/s, preset {target:+d}: {valid} valid beats, largest error {worst} LSB")
+
+
 def study_jump():
     cycles = 16000
     jump_cycle = 12000
@@ -593,6 +640,7 @@
     "nyquist": study_nyquist,
     "cyclic": study_cyclic,
     "preset": study_preset,
+    "wrap": study_wrap,
     "jump": study_jump,
 }
 
